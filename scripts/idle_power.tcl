# Standard-cell power of a netlist over one simulated activity window

foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design rustaq_rc
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
