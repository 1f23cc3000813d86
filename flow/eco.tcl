# Timing and clock ECO on the routed database (make eco), written as ORFS's 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] unique_names.tcl]

# The clock tree stage already used the names that the balance procedures give (delay line,
# port delays, SRAM clock buffers), so a buffer added here takes a free one.
rename insert_buffer_at insert_named_buffer
proc insert_buffer_at {net loads cell name x y} {
    set block [ord::get_db_block]
    set free_name $name
    set index 0
    while {[$block findInst $free_name] ne "NULL" || [$block findNet $free_name] ne "NULL"} {
        set free_name ${name}_eco$index
        incr index
    }
    return [insert_named_buffer $net $loads $cell $free_name $x $y]
}

# Port budgets of the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
# extract_parasitics rewrites the encoding of every routed wire in memory, and the detailed
# router then misreads the wires it should keep (a million violations in r09's ECO). So the
# routed database is extracted by extract.tcl in a process of its own before this one, and
# here only after the database is written. The rules are one set for ASAP7, so the same SPEF
# serves SS and FF.
proc read_extracted {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef

proc slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc report_eco_slack {when} {
    utl::report [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when [slack max] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min]]
}
report_eco_slack Routed

# Clock arrivals as extracted, to correct the placement estimates used while editing
set_wire_rc -clock -layer M5
set port_registers [clock_port_registers clk]
set extracted [port_register_arrivals $port_registers clk]
set ring_extracted [mean_clock_arrival ring_clk fast]

# Edits on placement parasitics
# Fillers come out so that new and resized cells can be legalized. A routed database has no
# global routes for the resizer to rebuffer along (RSZ-0074), so every edit below is judged on
# placement parasitics and the extracted figures at the end judge the result.
remove_fillers
set block [ord::get_db_block]

# Place, cell and pin nets of every instance, so that moves, resizes, pin swaps and moved clock
# pins all count as changes
proc instance_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}
global_route -start_incremental
estimate_parasitics -placement
set estimated [port_register_arrivals $port_registers clk]
set ring_estimated [mean_clock_arrival ring_clk fast]

# Clock-pin slew, 60 ps at TT
# The pins that sign-off found over the limit (74 ps at TT, routed r08) read about 100 ps at SS
# on placement estimates, so the bar here is 80 ps at SS.
repair_clock_slew 80.0

# Port registers within 5% of the period of the mean arrival, with a margin for the wires
balance_port_registers $port_registers clk $extracted $estimated 36.0

# ring_clk delay line
# In shift mode one tester clock drives clk and ring_clk, so their crossing paths are timed
# together. The ring tree is much shallower than the clk tree, and its registers would be
# clocked about 190 ps early at FF, so its root gets buffers until both mean arrivals agree.
set clk_arrival [expr {[mean_clock_arrival clk fast] + [dict get $extracted mean fast] - [dict get $estimated mean fast]}]
set ring_target [expr {$clk_arrival - $ring_extracted + $ring_estimated}]
utl::report [format "Mean arrival at FF before the delay line, as extracted: clk %.1f ps, ring_clk %.1f ps" \
    $clk_arrival $ring_extracted]
set delay_buffers [delay_clock_root ring_clk $ring_target BUFx4_ASAP7_75t_L]
utl::report [format "ring_clk delay line: %d buffers, estimated mean arrival at FF %.1f ps for %.1f ps" \
    $delay_buffers [mean_clock_arrival ring_clk fast] $ring_target]

# A buffer at every data port
buffer_open_ports BUFx2_ASAP7_75t_R
estimate_parasitics -placement

# Setup at SS, then hold at FF, in the functional mode
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -verbose

# Hold in shift mode
repair_shift_hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -verbose
report_eco_slack "Repaired, placement parasitics"

# A repair that can't be legalized stops the stage
# Cells that the ECO left alone are locked meanwhile, so that only new and resized cells move
# and the wires of their neighbours stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[catch {detailed_placement} message]} {
    utl::error FLW 931 "ECO cells could not be legalized: $message"
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net on a new, moved, resized or reconnected cell are routed again, and of
# every net that such a cell left
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if {[dict exists $before $name]} {
        set old_state [dict get $before $name]
        if {$old_state eq $state} continue
        foreach net_name [lindex $old_state 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets $net_name $net }
        }
    }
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
rename_clashing_nets

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Figures after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_extracted $::env(RESULTS_DIR)/5_4_eco_after.spef
report_eco_slack "After the ECO"
