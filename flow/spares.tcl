# Spare cell groups for the metal-only respin (sourced by global_place.tcl)
#
# Groups stand on a grid of at most 20 um pitch over the core, so that no cell is more than
# 20 um (Manhattan) from one, plus one group in every macro pin channel. A grid point that
# falls on a macro moves to the nearest free side of it. Each group holds whole sets of gates
# and a scan flip-flop, as many as bring the spares to at least 2% of the standard-cell area
# after the clock tree and timing repair, which add about 12% to it (r06: 77 groups of two
# sets on a 24 um grid came to 1.94% after the tree).
# Gate inputs and flip-flop data inputs hang on the group's own tie cell, whose output pin and
# every input pin are joined above M1, so a respin only cuts and adds wires. Flip-flops take
# the ungated clock root of their region (ring_clk where most flip-flops nearby are on
# ring_clk) and join a scan chain in scan_stitch.tcl.

# Sourced inside a procedure: these are shared with the procedures below.
global db dbu macro_boxes core_x0 core_y0 core_x1 core_y1 flop_sites

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set spare_share 0.02
set later_growth 1.12
set grid_pitch 20.0
set gate_set {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx1 AOI21x1 AOI21x1 OAI21x1 OAI21x1 AOI22x1 OAI22x1 AND2x2 OR2x2 BUFx2}

# Macro boxes with their keep-out, and pin channels
set keepout 1.5
set macro_boxes {}
set channel_points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    lappend macro_boxes [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    set middle [expr {($y0 + $y1) / 2}]
    if {[$inst getOrient] in {R0 MX}} {
        lappend channel_points [list [expr {$x0 - 2 * $keepout}] $middle]
    } else {
        lappend channel_points [list [expr {$x1 + 2 * $keepout}] $middle]
    }
}

proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

proc inside_core {x y} {
    global core_x0 core_y0 core_x1 core_y1
    return [expr {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1}]
}

# Grid points, spread evenly over the core
set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * $step_x}]
        set y [expr {$core_y0 + ($j + 0.5) * $step_y}]
        set box [inside_macro $x $y]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set best ""
            foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
                lassign $candidate cx cy
                if {![inside_core $cx $cy] || [inside_macro $cx $cy] ne ""} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
            }
            if {$best eq ""} continue
            lassign $best distance x y
        }
        lappend points [list $x $y]
    }
}

# One group in each macro pin channel, unless a point already stands there
foreach point $channel_points {
    lassign $point x y
    if {![inside_core $x $y] || [inside_macro $x $y] ne ""} continue
    set near 0
    foreach other $points {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < 6.0} { set near 1 }
    }
    if {!$near} { lappend points [list $x $y] }
}

# Size of a group
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
proc master_area {name} {
    global db dbu
    set master [$db findMaster ${name}_ASAP7_75t_R]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set set_area [expr {[master_area SDFHx1] + [master_area TIELOx1]}]
foreach gate $gate_set { set set_area [expr {$set_area + [master_area $gate]}] }
set sets [expr {max(1, int(ceil($spare_share * $later_growth * $cell_area / ([llength $points] * $set_area))))}]

# Clock region of each group: the domain of most flip-flops within 12 um
set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set flop_sites {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flop_sites [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_port [$inst findITerm CLK]]]
}
proc group_clock {x y} {
    global flop_sites
    set ring 0
    set main 0
    foreach site $flop_sites {
        lassign $site fx fy port
        if {abs($fx - $x) + abs($fy - $y) > 12.0} continue
        if {$port eq "ring_clk"} { incr ring } else { incr main }
    }
    return [expr {$ring > $main ? "ring_clk" : "clk"}]
}

# Groups
set untouchable {}
set group 0
set spare_area 0.0
set ring_groups 0
foreach point $points {
    lassign $point x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set prefix "spare_${group}"

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    set clock [group_clock $x $y]
    if {$clock eq "ring_clk"} { incr ring_groups }
    for {set copy 0} {$copy < $sets} {incr copy} {
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "${prefix}_flop_${copy}"]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
        [$flop findITerm CLK] connect [expr {$clock eq "ring_clk" ? $ring_clk_net : $clk_net}]
        lappend members $flop

        set index 0
        foreach gate $gate_set {
            set cell [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_R] "${prefix}_${copy}_[string tolower $gate]_$index"]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            lappend members $cell
            lappend untouchable $cell
            incr index
        }
    }
    lappend untouchable $tie

    foreach member $members {
        $member setLocation {*}$location
        $member setPlacementStatus PLACED
        set master [$member getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    incr group
}

# Repair must leave the spare gates and ties alone, and global_connect skips cells marked so,
# so they get their supplies first. The flip-flops stay free for the clock tree builder.
connect_supplies
foreach cell $untouchable {
    $cell setDoNotTouch true
}

# Reach
set worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set nearest ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest }
}
utl::report [format "Spare groups: %d (%d on ring_clk), %d sets each, %.1f um2 (%.2f%% of %.0f um2), worst reach %.1f um" \
    $group $ring_groups $sets $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $worst]
