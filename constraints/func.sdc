# Rustaq-RC, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clk: 1.05 GHz main clock
create_clock -name clk -period 952 [get_ports clk]

# ring_clk: 125 MHz register ring, asynchronous to clk
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and forced clock gates are off in this mode. The flow leaves both pins free
# (TEST_CONTROLS_FREE) so that the shift paths also get hold repair.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the port registers.
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Pixel stream, west edge
set_input_delay {*}$at_clk -max 380 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$at_clk -max 380 [get_ports pix_ready]
set_output_delay {*}$at_clk -min 0 [get_ports pix_ready]

# Previous-row stream, west edge
set_input_delay {*}$at_clk -max 430 [get_ports {prev_valid prev_data[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {prev_valid prev_data[*]}]
set_output_delay {*}$at_clk -max 430 [get_ports prev_ready]
set_output_delay {*}$at_clk -min 0 [get_ports prev_ready]

# Decision stream, east edge
set_input_delay {*}$at_clk -max 430 [get_ports dec_ready]
set_input_delay {*}$at_clk -min 0 [get_ports dec_ready]
set_output_delay {*}$at_clk -max 430 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {dec_valid dec_data[*]}]

# Write-back stream, east edge
set_input_delay {*}$at_clk -max 520 [get_ports wb_ready]
set_input_delay {*}$at_clk -min 0 [get_ports wb_ready]
set_output_delay {*}$at_clk -max 520 [get_ports {wb_valid wb_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {wb_valid wb_data[*]}]

# Bits feedback, east edge
set_input_delay {*}$at_clk -max 480 [get_ports {bits_valid bits_data[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {bits_valid bits_data[*]}]

# Register ring, north edge
set_input_delay {*}$at_ring -max 3600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$at_ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$at_ring -max 3600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$at_ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan data
# The chains carry nothing in this mode and the specification gives their ports no budget
# here, so their paths are bounded to one clk period instead of being timed.
set_max_delay 952 -from [get_ports {scan_in[*]}]
set_max_delay 952 -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset is synchronized in its own domain. Its arrival is bounded to one clk period
# instead of being timed, and the two-stage synchronizer covers metastability.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Every crossing is a synchronized toggle or a four-phase handshake whose data is held while
# the request is high, so the paths are bounded to one clk period and hold is not checked.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
