# Before the clock tree (ORFS PRE_CTS_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform's clock wire resistance (51 ohm/um) is a mean over all layers. Clock nets route
# on M4 and above, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# Unit clock gates beside the root
# Each gate goes one row below the north core edge beside the clk entry, in a row of six, and
# its enable flip-flop and inverter go in the row below it. Detailed placement then legalizes.
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y [expr {[$core yMax] - 2 * $row_height}]
set gate_pitch [expr {round(3.0 * $dbu)}]

set gates {}
foreach inst [$block getInsts] {
    if {[string match u_gates.u_gate_*.u_cell [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    utl::error FLW 921 "No unit clock gate u_gates.u_gate_*.u_cell found"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set slot [expr {-([llength $gates] - 1) / 2.0}]
foreach gate $gates {
    set x [expr {round($root_x + $slot * $gate_pitch)}]
    $gate setLocation $x $gate_y
    $gate setPlacementStatus PLACED

    # Enable path: inverters and buffers back to the flip-flop
    set net [[$gate findITerm ENA] getNet]
    set below [expr {$gate_y - $row_height}]
    set cell $gate
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        $cell setLocation $x $below
        $cell setPlacementStatus PLACED
        if {[$cell findITerm CLK] ne "NULL"} break
        set input [$cell findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
        set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    utl::report "[$gate getName] at [expr {double([lindex [$gate getLocation] 0]) / $dbu}] um, enable from [$cell getName]"
    set slot [expr {$slot + 1}]
}
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their
# wrapper registers. Their clock pins are disconnected here and join the register tree after
# it is built (clock_repair.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::report "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
