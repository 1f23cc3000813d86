# Rustaq-RC, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives one 100 MHz shift clock into both clock ports, so clk and ring_clk are
# timed together here. Chains that pass between them go through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode: every scan flip-flop takes its scan input and every clock gate is forced on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Ports on clk: 40% of the shift period
set clk_inputs [get_ports {pix_valid pix_data[*] prev_valid prev_data[*] dec_ready wb_ready bits_valid bits_data[*] scan_in[*] scan_en test_mode}]
set clk_outputs [get_ports {pix_ready prev_ready dec_valid dec_data[*] wb_valid wb_data[*] scan_out[*]}]
set_input_delay {*}$at_clk -max 4000 $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max 4000 $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# Ring ports on ring_clk: 40% of the shift period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$at_ring -max 4000 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 4000 $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# Asynchronous resets
# Each reset is synchronized in its own domain. Its arrival is bounded to one clk period
# instead of being timed, and the two-stage synchronizer covers metastability.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
