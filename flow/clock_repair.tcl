# After the clock tree (ORFS POST_CTS_TCL): SRAM clocks, port budgets, repair

set block [ord::get_db_block]

# Leaf nets below a clock net, through tree buffers only, that clock registers
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                # Dummy loads from the tree builder drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers > 0} { lappend leaves $net }
    }
    return $leaves
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins on the register tree
# Each pin joins the leaf of its own clock net whose buffer is nearest, so the SRAM is clocked
# with its wrapper registers.
set leaves_of {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
    }
    lassign [center [$iterm getBBox]] pin_x pin_y
    set nearest ""
    foreach leaf [dict get $leaves_of $net_name] {
        lassign [center [[[$leaf getFirstOutput] getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
    }
    if {$nearest eq ""} {
        utl::error FLW 922 "No register leaf below $net_name for [[$iterm getInst] getName]"
    }
    lassign $nearest distance leaf
    $iterm connect $leaf
    utl::report [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets from the built tree
# The SDC is read again now that the tree exists, so that its port delays count from the mean
# clock arrival at the registers (a reference pin) instead of the ideal clock edge.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew, capacitance and fanout
# Nothing else repairs them before routing (SKIP_INCREMENTAL_REPAIR). Without this step
# global routing read 98 slew violations, up to 126 ps, many on the scan and data inputs of
# the enable flip-flops that clock.tcl moved.
repair_design_helper

# Setup at SS, then hold at FF
# The platform bars the HB delay cells with every other *xp* cell, and hold repair is given
# them back. With BUFx2 alone it stopped (RSZ-0064) with 808 endpoints up to 88 ps short,
# mostly scan inputs and SRAM write data between gated and ungated branches.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after the tree
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks {clk ring_clk}
foreach clock {clk ring_clk} {
    foreach corner $::env(CORNERS) {
        utl::report [format "Mean register clock arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
