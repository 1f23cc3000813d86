`verilator_config

// Every bench variable is public. Otherwise Verilator 5.046 stops with an internal error in
// V3Localize when a variable written by a forked process of the bench reaches a traced net
// through a buffer of the netlist (bits_data through its hold buffers, for one).
public_flat_rd -module "rustaq_rc_tb" -var "*"

// The cells are not traced, so the activity file holds the nets of the netlist only.
tracing_off -file "*/cells/*"
