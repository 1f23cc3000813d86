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

# The functional constraints without their driving cells: write_timing_model counts a port's
# driving cell into every arc from it, the clock port's too, and the chip's own driver would
# then be counted twice, which makes hold at the chip's registers read better than it is.
set ::clock_tree_built 1
set stream [open $::env(FUNC_SDC)]
set constraints [read $stream]
close $stream
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} { utl::error FLW 941 "no set_driving_cell in $::env(FUNC_SDC)" }
eval [join $kept "\n"]
set_propagated_clock [all_clocks]
# Parasitics from the project's extraction of the final layout (extract.tcl, with the cut
# resistances of the extraction rules)
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rustaq_rc_$corner $view_dir/rustaq_rc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rustaq_rc.lef
}
