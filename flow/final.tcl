# After the final report (ORFS POST_FINAL_REPORT_TCL)

# Extracted parasitics at both corners
# The stock report reads the SPEF for one corner only, so hold at FF is read again with it.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Figures after routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks {clk ring_clk}
report_design_area
