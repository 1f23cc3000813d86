# Hand-off views of the final block at one corner (make views), one session per corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# A session holds one corner only, since with both loaded the fast model took the slow
# corner's clock-to-output.
if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics from the project's extraction of the final layout (extract.tcl, with the cut
# resistances of the extraction rules)
set spef $view_dir/rustaq_rc_$corner.spef
read_spef $spef

# Functional constraints without their driving cells (written by make views)
# The port budgets pick their reference register from the extracted clock tree, so the SPEF is
# read before the constraints, and again after them because it must follow set_load. The
# flow's switch that frees the test controls is cleared, so that the models hold test_mode and
# scan_en at 0 as the functional mode does.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rustaq_rc_$corner $view_dir/rustaq_rc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rustaq_rc.lef
}
