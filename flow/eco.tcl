# Timing ECO on the routed database (make eco), written as ORFS's 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Port budgets of the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
# The rules are one set for ASAP7, so the same SPEF serves SS and FF.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc report_eco_slack {when} {
    utl::report [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when [slack max] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min]]
}

report_eco_slack Routed
set setup_before [slack max]
set hold_before [slack min]

if {$setup_before >= 0 && $hold_before >= 0} {
    utl::report "No violation: the routed database passes unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Repair on the routed wires
# Fillers come out so that new and resized cells can be legalized. The repair works on
# placement parasitics, because a routed database has no global routes for the resizer to
# rebuffer along (RSZ-0074); the extracted figures below judge the result.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -verbose

# A repair that can't be legalized is dropped, and the routed database passes unchanged
if {[catch {detailed_placement} message]} {
    utl::warn FLW 931 "ECO dropped: the repaired cells could not be legalized ($message)"
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Wires of every net on a new, moved or resized cell are routed again
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Detailed routing of the changed nets, then fill and supplies again
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
connect_supplies

# Figures after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_eco_slack "After the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
