# Metal-only respin rustaq_rc_b on the base's final database (make respin)

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [info script]]
source [file join $flow_dir eco_steps.tcl]
source [file join $flow_dir unique_names.tcl]
source [file join $flow_dir extraction.tcl]
eco_require_env {RESPIN_INPUT}
load_design $::env(RESPIN_INPUT) 5_route.sdc
source [file join $flow_dir clock_balance.tcl]
rename_clashing_nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dry_run [expr {[info exists ::env(RESPIN_DRY_RUN)] && $::env(RESPIN_DRY_RUN)}]
set stem [expr {$dry_run ? "respin_dry" : "respin"}]
set report_file $::env(REPORTS_DIR)/$stem.rpt
file delete $report_file

# Functional timing on the built tree
# The flow leaves scan_en and test_mode free (TEST_CONTROLS_FREE) so that repair sees the shift
# paths. Sign-off's functional mode holds them at 0, and so does the SDC without that switch.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010
read_extracted $::env(RESULTS_DIR)/base.spef
report_parasitic_annotation
report_eco_slack Base
move_port_budgets $::env(RESULTS_DIR)/${stem}_budgets.sdc
report_eco_slack "Base, port budgets at each corner's mean"

# Places in um
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc net_distance {net point {except ""}} {
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $except} continue
        set d [distance [centre [$iterm getInst]] $point]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    return $nearest
}

# Registers by their RTL names
# Synthesis keeps each register's name, with escaped brackets and a cell type suffix.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set registers [string map {\\ ""} [regsub {\$_\w+$} [$inst getName] ""]] $inst
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        utl::error FLW 950 "No register $name in the database"
    }
    return [dict get $registers $name]
}
proc inverted_output {inst} {
    return [[$inst findITerm QN] getNet]
}
proc sta_pin {inst pin} {
    return [sta::find_pin "[string map {\\ ""} [$inst getName]]/$pin"]
}

# Copies of a signal behind buffers and inverters, each with its polarity
proc copies {net} {
    set found [list [list $net 0]]
    for {set i 0} {$i < [llength $found]} {incr i} {
        lassign [lindex $found $i] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
    }
    return $found
}
proc is_copy {net of {inverted ""}} {
    foreach copy [copies $of] {
        if {[lindex $copy 0] eq $net && ($inverted eq "" || [lindex $copy 1] == $inverted)} { return 1 }
    }
    return 0
}
proc find_copy {net inverted point} {
    set best ""
    foreach copy [copies $net] {
        lassign $copy candidate polarity
        if {$polarity != $inverted} continue
        set d [net_distance $candidate $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $candidate] }
    }
    return [lindex $best 1]
}
proc nearest_copy {net inverted point} {
    set copy [find_copy $net $inverted $point]
    if {$copy eq ""} {
        utl::error FLW 951 "No copy of [$net getName] with polarity $inverted"
    }
    return $copy
}

# Drivers within a few levels behind a net, up to registers
proc cone {net depth} {
    set found {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} { return $found }
    set inst [$driver getInst]
    lappend found $inst
    if {[$inst findITerm CLK] ne "NULL"} { return $found }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found {*}[cone [$iterm getNet] [expr {$depth - 1}]] }
    }
    return $found
}
proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0 || [[$driver getInst] findITerm CLK] ne "NULL"} { return 0 }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $port [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# Clock tree above a clock pin: the cells back to the clock port, and the port, which stays
# empty where anything but a buffer or an inverter (a clock gate) stands in the way
proc clock_path {net} {
    set cells {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list "" $cells] }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $input eq "NULL"} { return [list "" [linsert $cells 0 $inst]] }
        set cells [linsert $cells 0 $inst]
        set net [$input getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $cells]
}

# Spare cells
# A spare gate is free while its output is unconnected, a spare flip-flop while its data input
# is on the group's tie net.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(\d+_|flop_)} [$inst getName]]} { lappend spares $inst }
}
set used {}
set touched {}
set reconnected {}
proc is_free {inst} {
    set data [$inst findITerm D]
    if {$data ne "NULL"} { return [string match spare_*_low [[$data getNet] getName]] }
    return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}
proc take_spare {master point {clock ""}} {
    global spares used
    set best ""
    foreach inst $spares {
        if {![string match ${master}_* [[$inst getMaster] getName]] || ![is_free $inst] || $inst in $used} continue
        if {$clock ne "" && [lindex [clock_path [[$inst findITerm CLK] getNet]] 0] ne $clock} continue
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $inst] }
    }
    if {$best eq ""} {
        utl::error FLW 952 "No free spare $master near $point"
    }
    set inst [lindex $best 1]
    lappend used $inst
    return $inst
}

# One gate from a spare near the cells that it joins: its inputs leave the tie net for their
# signals, and its output gets a new net. The dont_touch mark that keeps repair away is lifted
# while the pins change.
proc build {master inputs name near} {
    global block touched
    set cell [take_spare $master [middle $near]]
    $cell setDoNotTouch false
    foreach {pin net} $inputs {
        set iterm [$cell findITerm $pin]
        lappend touched [$iterm getNet] $net
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block $name]
    [$cell findITerm Y] connect $output
    $cell setDoNotTouch true
    lappend touched $output
    return $output
}
proc driver {net} {
    return [[$net getFirstOutput] getInst]
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend found [$iterm getInst] }
    }
    return $found
}

# Functional loads move to a new driver; scan inputs and the new gates stay.
proc move_loads {from to} {
    global touched reconnected
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $to
        lappend reconnected [[$iterm getInst] getName]
        incr moved
    }
    lappend touched $from $to
    return $moved
}

# Timing figures in ps
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { return [list none none] }
    set path [lindex $paths 0]
    return [list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
proc worst_slack {args} {
    return [lindex [worst_path {*}$args] 0]
}
proc design_slack {when} {
    lassign [worst_path -path_delay max -scenes slow] setup setup_end
    lassign [worst_path -path_delay min -scenes fast] hold hold_end
    utl::report [format "%s: setup WNS %s ps at slow (TNS %.1f ps) at %s, hold WNS %s ps at fast at %s" $when \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $setup_end $hold $hold_end]
}
proc report_paths {title args} {
    global report_file
    set stream [open $report_file a]
    puts $stream "\n==== $title"
    close $stream
    report_checks {*}$args -fields {slew cap fanout} -digits 1 >> $report_file
}

# Scan chain position: flip-flops ahead of a net, back to its scan_in port
proc chain_position {net} {
    set count 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $count] }
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            utl::error FLW 958 "Scan path through [$net getName] has no driver"
        }
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            incr count
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$driver findITerm D] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}

# First metal of a net's routing
# Routing starts on M2, so a net's M1 is its pins' shapes and the M1 enclosures of its V1 vias.
# An enclosure can reach past the pin that its via lands on (VIA12's is 22 nm tall, and a
# pin's tab 18 nm), and such a via adds M1 of its own. Only where the route takes such vias
# away or adds them does the layout's M1 change. first_metal returns the M1 wire shapes and,
# given the pins' M1, one entry per V1 via: its place, its via, and whether its enclosure lies
# inside the pins. The pins are those of every changed net, since a via can stand on a pin that
# the change moved to another net.
set wire_decoder [odb::dbWireDecoder]
proc placed_box {inst box} {
    lassign [[$inst getTransform] getOffset] ox oy
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {-$y}] $x }
            R180 { lappend corners [expr {-$x}] [expr {-$y}] }
            R270 { lappend corners $y [expr {-$x}] }
            MY { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {min($x0, $x1) + $ox}] [expr {min($y0, $y1) + $oy}] [expr {max($x0, $x1) + $ox}] [expr {max($y0, $y1) + $oy}]]
}
proc iterm_metal {iterm} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1"} { lappend boxes [placed_box [$iterm getInst] $box] }
        }
    }
    return $boxes
}
proc pin_metal {nets} {
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] { lappend boxes {*}[iterm_metal $iterm] }
    }
    return $boxes
}
proc overlapping {box boxes} {
    lassign $box x0 y0 x1 y1
    return [lmap other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1} continue
        set other
    }]
}
# Whether the union of boxes covers a box: every cell of the grid that their edges cut it into
# has its centre in one of them
proc covered {box boxes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        foreach x [list $ox0 $ox1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list $oy0 $oy1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach other $boxes {
                lassign $other ox0 oy0 ox1 oy1
                if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}
proc junction_point {wire junction} {
    set point [$wire getCoord $junction]
    return [list [$point x] [$point y]]
}
proc first_metal {net {pins ""}} {
    global wire_decoder
    set shapes {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $shapes $vias] }
    set with_vias [expr {[llength $pins] > 0}]
    $wire_decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$wire_decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            # A branch starts at its junction, where a via can stand before any new point.
            set layer [[$wire_decoder getLayer] getName]
            set last [junction_point $wire [$wire_decoder getJunctionValue]]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$wire_decoder getPoint] 0 1]
            if {$last ne "" && $layer eq "M1"} { lappend shapes [list [$net getName] segment {*}$last {*}$point] }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            if {$layer eq "M1"} { lappend shapes [list [$net getName] patch {*}$last] }
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$wire_decoder getVia] : [$wire_decoder getTechVia]}]
            if {$with_vias && [[$via getBottomLayer] getName] eq "M1"} {
                if {$last eq ""} { utl::error FLW 991 "[$net getName]: a V1 via without a place in its wire" }
                lassign $last x y
                set inside 1
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M1"} continue
                    set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {![covered $enclosure [overlapping $enclosure $pins]]} { set inside 0 }
                }
                lappend vias [list $x $y [$via getName] $inside]
            }
            set layer [[$wire_decoder getLayer] getName]
        }
    }
    return [list $shapes $vias]
}
proc design_first_metal {} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend shapes {*}[lindex [first_metal $net] 0]
    }
    return [lsort $shapes]
}
# V1 vias of the changed nets whose enclosure reaches past their pin, as place and via
proc report_first_metal {when nets} {
    global report_file dbu
    set total 0
    set outside {}
    set wires 0
    set stream [open $report_file a]
    puts $stream "\n==== V1 vias of the changed nets with M1 enclosure past their pin, $when"
    set pins [pin_metal $nets]
    foreach net $nets {
        lassign [first_metal $net $pins] shapes vias
        incr wires [llength $shapes]
        incr total [llength $vias]
        set past 0
        foreach via $vias {
            lassign $via x y name inside
            if {$inside} continue
            lappend outside [list $x $y $name]
            puts $stream [format "%-28s %-8s (%.3f, %.3f)" [$net getName] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr past
        }
        if {$past > 0} { utl::report "$when: [$net getName] has $past of its [llength $vias] V1 vias with M1 past their pin" }
    }
    close $stream
    utl::report "$when: [llength $nets] changed nets, $wires M1 wire shapes, $total V1 vias, [llength $outside] of them with M1 enclosure past their pin"
    return [list $total [lsort -unique $outside]]
}

# Cells as placed, and each cell's pin nets, before the change
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set nets_before [design_state]
design_slack "Base"

# Registers that the changes read
set less [register u_mode.palette_less]
set equal [register u_mode.palette_equal]
set colors {}
foreach bit {49 50 51 52} {
    lappend colors [register "u_mode.choice_carried\[$bit\]"]
}
# carried_t puts colors at bits 52 to 49 of choice_carried: each must be what decision_colors
# takes, which is the inverse of its QN.
for {set k 0} {$k < 4} {incr k} {
    set decision_colors [register "u_mode.decision_colors\[$k\]"]
    if {![is_copy [[$decision_colors findITerm D] getNet] [inverted_output [lindex $colors $k]] 1]} {
        utl::error FLW 953 "choice_carried bit [expr {49 + $k}] is not color bit $k"
    }
}
set sync [register u_ring.u_registers.u_overshoot_sync.data_out]
set previous [register u_ring.u_registers.overshoot_previous]
set overflow [register u_ring.u_registers.feedback_overflow]
set reset_stage [register "u_reset.ring_stages\[1\]"]
set status_out [register "u_ring.u_node.ring_out_data\[1\]"]

# Mode select before the change
set mode_starts [lmap inst [concat $less $equal $colors] { sta_pin $inst CLK }]
set decision_ends [get_pins {u_mode.decision_*/D}]
set mode_before [worst_slack -from $mode_starts -to $decision_ends -path_delay max -scenes slow]
set mode_hold_before [worst_slack -from $mode_starts -to $decision_ends -path_delay min -scenes fast]
report_paths "Mode select before the change, slow" -from $mode_starts -to $decision_ends -path_delay max -scenes slow
utl::report "Mode select before the change: worst setup slack $mode_before ps at slow, worst hold slack $mode_hold_before ps at fast"

# The incremental global route gives the changed nets their guides.
source [file join $flow_dir global_route.tcl]
global_route -start_incremental

# Change 1: a tie goes to palette when the block holds at most two colors
# SDFH has only QN, so each registered bit arrives inverted. The last color bit to arrive
# (c3, whose QN also crosses to the decision word) enters the last gate:
#   low_over_two = !((!c1 | !c0) & !c2)           c2 | c1 & c0
#   tie_few      = !(!equal | low_over_two)        equal & colors <= 2 (with c3 below)
#   palette_n    = !(tie_few & !c3 | less)         !(less | equal & colors <= 2)
# The loads of !less take palette_n. The tie count and decision_tie still read equal.
set less_n [inverted_output $less]
set equal_n [inverted_output $equal]
set colors_n [lmap inst $colors { inverted_output $inst }]
set less_loads [loads $less_n]
set used_before [llength $used]

# Every gate comes from the one group nearest the equal register and the final select, so the
# change cuts one tie net. Gates taken beside their own inputs came from two groups and left
# 2.7 ps less slack on the r09 clock-tree database.
set near [concat $equal $less_loads]
set low_over_two [build OAI21x1 [list A1 [lindex $colors_n 1] A2 [lindex $colors_n 0] B [lindex $colors_n 2]] respin_low_colors_over_two $near]
set tie_few [build NOR2x1 [list A $equal_n B $low_over_two] respin_tie_few_colors $near]
set less_copy [build INVx1 [list A $less_n] respin_palette_less $near]
set palette_n [build AOI21x1 [list A1 $tie_few A2 [lindex $colors_n 3] B $less_copy] respin_palette_less_n $near]
set moved [move_loads $less_n $palette_n]
utl::report "Change 1: [expr {[llength $used] - $used_before}] spare gates; loads of [$less_n getName] moved to [$palette_n getName]: $moved"
set change_one [lrange $used $used_before end]

# Change 2: sticky overshoot flag in STATUS bit 1
# The flip-flop holds the inverse of the flag, so that its QN is the flag:
#   clear   = data[1] & write & offset == 0x08, from the factors of bit 0's clear
#   hold_n  = !((!(page & write) | !(data[1] & at_status)) & flag)   !(flag & !clear)
#   next    = !((!sync | previous) & hold_n)                          edge | flag & !clear
#   D       = !(!ring_reset & next)
# A set and a clear in one cycle leave the flag set, as on bit 0, and the ring reset clears it
# in step with the clock.
set used_before [llength $used]
set flag_flop [take_spare SDFHx1 [centre $previous] ring_clk]
set flag [inverted_output $flag_flop]

# Synthesis dropped status_clear[1] with the reserved bit, and folded the STATUS write decode
# into the four-input AND that clears bit 0, beside data bit 0. Its other three inputs are the
# decode: the register page, offset 0x8 within it, and the write of a served frame (the one
# that reads the frame's write bit, ring_in_data[47]).
set clear_gate ""
foreach inst [cone [[$overflow findITerm D] getNet] 3] {
    if {![string match AND4* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [is_copy [$iterm getNet] [[$block findBTerm "ring_in_data\[0\]"] getNet] 0]} { set clear_gate $inst }
    }
}
if {$clear_gate eq ""} {
    utl::error FLW 954 "No clear term of STATUS bit 0 in the data cone of [$overflow getName]"
}
set address {}
set write ""
foreach iterm [$clear_gate getITerms] {
    if {![$iterm isInputSignal] || [is_copy [$iterm getNet] [[$block findBTerm "ring_in_data\[0\]"] getNet]]} continue
    if {[reaches_port [$iterm getNet] "ring_in_data\[47\]" 6]} {
        set write [$iterm getNet]
    } else {
        lappend address [$iterm getNet]
    }
}
if {$write eq "" || [llength $address] != 2} {
    utl::error FLW 955 "[$clear_gate getName] is not data bit 0, a write and a two-term address"
}
# Every use below ANDs both address terms, so it does not matter which one is the page.
lassign $address page at_status
set data_bit_1 [nearest_copy [[$block findBTerm "ring_in_data\[1\]"] getNet] 0 [centre $clear_gate]]
set reset_n [nearest_copy [inverted_output $reset_stage] 1 [centre $flag_flop]]
set sync_n [inverted_output $sync]
# The true value of overshoot_previous: timing repair took out the inverter that gave it on
# the clock-tree database, so a spare inverter stands in where no copy is left.
set previous_copy [find_copy [inverted_output $previous] 1 [centre $flag_flop]]
if {$previous_copy eq ""} {
    set previous_copy [build INVx1 [list A [inverted_output $previous]] respin_overshoot_previous [list $flag_flop]]
    utl::report "Change 2: no copy of overshoot_previous is left, so a spare inverter makes one"
}

# The decode gates stand near bit 0's clear gate, which reads the same address and write terms.
set page_write_n [build NAND2x1 [list A $page B $write] respin_page_write_n [list $clear_gate]]
set status_data_n [build NAND2x1 [list A $data_bit_1 B $at_status] respin_status_data_1_n [list $clear_gate]]
set hold_n [build OAI21x1 [list A1 $page_write_n A2 $status_data_n B $flag] respin_overshoot_hold_n [list $flag_flop]]
set next [build OAI21x1 [list A1 $sync_n A2 $previous_copy B $hold_n] respin_overshoot_next [list $flag_flop]]
set flag_d [build NAND2x1 [list A $reset_n B $next] respin_overshoot_flag_d [list $flag_flop]]
set tie_net [[$flag_flop findITerm D] getNet]
[$flag_flop findITerm D] disconnect
[$flag_flop findITerm D] connect $flag_d
lappend touched $tie_net $flag

# Read data
# Bit 1 of the served frame is an AO22 of the passed data bit and the selected read data, whose
# read term (fanout one) is the register mux. The flag joins it at offset 0x08.
set served [[[$status_out findITerm D] getNet] getFirstOutput]
set read_data ""
foreach iterm [[$served getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[is_copy $net [[$block findBTerm "ring_in_data\[1\]"] getNet]] || [llength [$net getITerms]] != 2} continue
    set read_data $net
}
if {$read_data eq ""} {
    utl::error FLW 956 "No read data term at [[$served getInst] getName]"
}
set status_select [build AND2x2 [list A $page B $at_status] respin_status_select [list $clear_gate]]
set near [list [driver $read_data] [$served getInst]]
set flag_read [build AND2x2 [list A $flag B $status_select] respin_overshoot_read $near]
set read_data_new [build OR2x2 [list A $read_data B $flag_read] respin_read_data_1 $near]
set moved [move_loads $read_data $read_data_new]
utl::report "Change 2: [$flag_flop getName] and [expr {[llength $used] - $used_before - 1}] spare gates; loads of [$read_data getName] moved to [$read_data_new getName]: $moved"
set change_two [lrange $used $used_before end]

# Spare cells and tie-offs used, with the longest connection that each cell makes
# Each spare's inputs hung on its own group's tie net, so a group that lends a cell also has
# its tie net cut. An input still on a tie net after the change is a constant of the new logic.
foreach {title cells} [list "Change 1" $change_one "Change 2" $change_two] {
    set groups {}
    set freed 0
    set constants 0
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {[string match spare_*_low [[$iterm getNet] getName]]} { incr constants } else { incr freed }
        }
        set longest 0.0
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" || [string match spare_*_low [[$iterm getNet] getName]]} continue
            if {[[$iterm getMTerm] getName] in {SE SI}} continue
            set d [net_distance [$iterm getNet] [centre $cell] $cell]
            if {$d ne "" && $d > $longest} { set longest $d }
        }
        set pins [lmap iterm [$cell getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
            string cat [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        }]
        regexp {^(spare_\d+)_} [$cell getName] -> group
        dict incr groups $group
        utl::report [format "%s: %-24s %-8s group %-9s at (%.1f, %.1f), longest connection %.1f um, %s" $title \
            [$cell getName] [string map {_ASAP7_75t_R ""} [[$cell getMaster] getName]] $group {*}[centre $cell] $longest [join $pins " "]]
    }
    set ties [lmap group [dict keys $groups] { set group ${group}_tie }]
    utl::report "$title: [llength $cells] spare cells from groups $groups; tie cells whose nets are cut: [llength $ties] ($ties); inputs taken off tie nets $freed, left on them as constants $constants"
}

# No cell added, removed, moved, flipped or swapped, and only spare cells and the moved loads
# reconnected
proc check_cells {when} {
    global block cells_before nets_before used reconnected
    set cells_after [llength [$block getInsts]]
    if {$cells_after != [dict size $cells_before]} {
        utl::error FLW 980 "$when: [dict size $cells_before] cells before, $cells_after now"
    }
    set spare_names [lmap cell $used { $cell getName }]
    set rewired 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            utl::error FLW 980 "$when: $name was not in the base"
        }
        set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
        if {$place ne [dict get $cells_before $name]} {
            utl::error FLW 981 "$when: $name changed place, orientation, cell or status: [dict get $cells_before $name] before, $place now"
        }
        if {[instance_state $inst] eq [dict get $nets_before $name]} continue
        if {$name ni $spare_names && $name ni $reconnected} {
            utl::error FLW 982 "$when: $name changed its connections but is neither a used spare nor a moved load"
        }
        incr rewired
    }
    utl::report "$when: [dict size $cells_before] cells before, $cells_after now, none moved; $rewired reconnected ([llength $used] spares, [llength [lsort -unique $reconnected]] moved loads)"
}
check_cells "After the change"

# Flag flip-flop on an ungated ring_clk leaf and on a scan chain
set leaf [[$flag_flop findITerm CLK] getNet]
lassign [clock_path $leaf] clock_port tree
if {$clock_port ne "ring_clk"} {
    utl::error FLW 983 "[$flag_flop getName] CLK on [$leaf getName] is not on an ungated ring_clk leaf ([lmap inst $tree { [$inst getMaster] getName }])"
}
set leaf_driver [lindex $tree end]
set sinks 0
set functional 0
foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    incr sinks
    if {![string match spare_* [[$iterm getInst] getName]]} { incr functional }
}
utl::report "Flag flip-flop [$flag_flop getName]: CLK on [$leaf getName] from [$leaf_driver getName] ([[$leaf_driver getMaster] getName]), [llength $tree] buffers and inverters from ring_clk, $sinks clock pins on the leaf, $functional of them on functional registers; the same leaf as [$previous getName]: [expr {$leaf eq [[$previous findITerm CLK] getNet]}]"

# Scan chains, counted back from each scan_out port, within 5% of each other
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    lassign [chain_position [$bterm getNet]] port length
    dict set chains $port [list [$bterm getName] $length]
}
lassign [chain_position [[$flag_flop findITerm SI] getNet]] port position
if {![dict exists $chains $port]} {
    utl::error FLW 984 "[$flag_flop getName] SI comes from $port, which starts no chain"
}
lassign [dict get $chains $port] end length
# Hold repair may have put buffers between the QN and the next scan input.
set flag_out_chain 0
foreach copy [copies $flag] {
    set net [lindex $copy 0]
    if {[llength [$net getBTerms]] > 0} { set flag_out_chain 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set flag_out_chain 1 }
    }
}
if {!$flag_out_chain} {
    utl::error FLW 985 "[$flag_flop getName] QN reaches no scan input or scan_out port, even through buffers"
}
set lengths [lmap {key value} $chains { lindex $value 1 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::report "Flag flip-flop in the chain from $port to $end, position [expr {$position + 1}] of $length; SI from [[driver [[$flag_flop findITerm SI] getNet]] getName]"
utl::report [format "Scan chains: %d, %d to %d flip-flops (%.2f%% apart)" [dict size $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {[dict size $chains] != 16 || $longest > 1.05 * $shortest} {
    utl::error FLW 986 "Scan chains: [dict size $chains], $shortest to $longest flip-flops, not 16 within 5%"
}

# Figures after the change, labelled with the parasitics that they rest on
proc change_figures {label} {
    global palette_n mode_starts decision_ends mode_before mode_hold_before flag_flop flag_read
    design_slack "Respin$label"
    set through [sta::find_net [$palette_n getName]]
    set mode_after [worst_slack -from $mode_starts -to $decision_ends -path_delay max -scenes slow]
    set new_gates [worst_slack -through $through -to $decision_ends -path_delay max -scenes slow]
    report_paths "Mode select, slow$label" -from $mode_starts -to $decision_ends -path_delay max -scenes slow
    report_paths "Mode select through the new gates, slow$label" -through $through -to $decision_ends -path_delay max -scenes slow
    report_paths "Mode select through the new gates, fast hold$label" -through $through -to $decision_ends -path_delay min -scenes fast
    set mode_hold_after [worst_slack -from $mode_starts -to $decision_ends -path_delay min -scenes fast]
    utl::report "Mode select after the change$label: worst setup slack $mode_after ps at slow, $new_gates ps through the new gates (base $mode_before ps)"
    utl::report "Mode select after the change$label: worst hold slack $mode_hold_after ps at fast, [worst_slack -through $through -to $decision_ends -path_delay min -scenes fast] ps through the new gates (base $mode_hold_before ps)"

    set flag_d_pin [sta_pin $flag_flop D]
    set read_net [sta::find_net [$flag_read getName]]
    report_paths "Flag input, slow$label" -to $flag_d_pin -path_delay max -scenes slow
    report_paths "Flag input, fast hold$label" -to $flag_d_pin -path_delay min -scenes fast
    report_paths "Flag read, slow$label" -through $read_net -path_delay max -scenes slow
    report_paths "Flag read, fast hold$label" -through $read_net -path_delay min -scenes fast
    utl::report "Flag flip-flop D$label: setup [worst_slack -to $flag_d_pin -path_delay max -scenes slow] ps at slow, hold [worst_slack -to $flag_d_pin -path_delay min -scenes fast] ps at fast"
    utl::report "Flag read$label: setup [worst_slack -through $read_net -path_delay max -scenes slow] ps at slow, hold [worst_slack -through $read_net -path_delay min -scenes fast] ps at fast"
}

# Changed nets: their wires go, and the incremental global route gives them new guides
set changed [lsort -unique [lmap net $touched { if {$net eq "NULL"} continue; set net }]]
set changed_names [lmap net $changed { $net getName }]
utl::report "Changed nets: [llength $changed] ([join [lsort $changed_names] " "])"

# Held nets that the region check named
# From the second pass on, the held nets that the last check's new markers named are routed
# again with the changed nets (flow/eco_drc.tcl lists both, with the nets that had no wire,
# which the router takes anyway). They get the same access points and checks below, so that
# their base VIA12s stay where they are and M1 with them.
set pass [expr {[info exists ::env(RESPIN_PASS)] ? $::env(RESPIN_PASS) : 1}]
if {$pass > 1} {
    set named {}
    foreach name [read_name_list [routed_nets_file $pass]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 997 "Net $name of [routed_nets_file $pass] is not in the base" }
        if {$net ni $changed && [$net getWire] ne "NULL"} { lappend named $net }
    }
    set changed [concat $changed $named]
    utl::report "Pass $pass: [llength $named] held nets named by the region check routed again ([join [lmap net $named { $net getName }] " "])"
}
lassign [report_first_metal "Before the route" $changed] vias_before outside_before
set metal_before [design_first_metal]

# Base V1 via of each pin on the changed nets
# Every V1 via stands on the one pin whose M1 holds its centre, and the pin may since have
# moved to another changed net.
set changed_pins {}
foreach net $changed {
    foreach iterm [$net getITerms] { dict set changed_pins $iterm [iterm_metal $iterm] }
}
set base_vias {}
foreach net $changed {
    foreach via [lindex [first_metal $net [pin_metal $changed]] 1] {
        lassign $via x y name
        set found {}
        dict for {iterm boxes} $changed_pins {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend found $iterm
                    break
                }
            }
        }
        if {[llength $found] != 1 || [dict exists $base_vias [lindex $found 0]]} {
            utl::error FLW 993 [format "[$net getName]: V1 via at (%.3f, %.3f) stands on [llength $found] pins of the changed nets, or on a pin with another via" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        dict set base_vias [lindex $found 0] [list $x $y $name]
    }
}
utl::report "Base V1 vias: [dict size $base_vias] pins of the changed nets have one each, [expr {[dict size $changed_pins] - [dict size $base_vias]}] have none"

foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Dry run: the changed nets on global-route estimates and every other net on the base's
# extraction
# read_spef drops every parasitic that an estimate gave before it, so the two are merged into
# one SPEF: the base's, less the changed nets, and the estimate's blocks of those nets, with
# their references written out as names and their values in the base's units.
proc spef_scale {line} {
    regexp {^\*[A-Z]_UNIT\s+(\S+)\s+(\S+)} $line -> value unit
    return [expr {$value * [dict get {NS 1e-9 PS 1e-12 PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3 HENRY 1.0} $unit]}]
}
proc spef_name {name} {
    return [string map {\\ ""} $name]
}
proc estimate_blocks {source names base_units} {
    set wanted {}
    foreach name $names { dict set wanted [spef_name $name] 1 }
    set input [open $source]
    set map {}
    set units {}
    set blocks {}
    set keep 0
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*([CR])_UNIT} $line -> kind]} {
            dict set units $kind [expr {[spef_scale $line] / [dict get $base_units $kind]}]
            continue
        }
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name] && $section eq ""} {
            dict set map $index $name
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> reference total]} {
            set name [expr {[dict exists $map $reference] ? [dict get $map $reference] : $reference}]
            set keep [dict exists $wanted [spef_name $name]]
            set section ""
            if {$keep} {
                lappend blocks "*D_NET $name [expr {$total * [dict get $units C]}]"
                dict unset wanted [spef_name $name]
            }
            continue
        }
        if {!$keep} continue
        if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
            lappend blocks $line
            if {$section eq "END"} { set keep 0 }
            continue
        }
        set tokens {}
        foreach token [split [string trim $line]] {
            if {[regexp {^(\*\d+)(:.*)?$} $token -> reference suffix] && [dict exists $map $reference]} {
                set token [dict get $map $reference]$suffix
            }
            lappend tokens $token
        }
        if {$section eq "CAP"} { lset tokens end [expr {[lindex $tokens end] * [dict get $units C]}] }
        if {$section eq "RES"} { lset tokens end [expr {[lindex $tokens end] * [dict get $units R]}] }
        lappend blocks [join $tokens " "]
    }
    close $input
    if {[dict size $wanted] > 0} {
        utl::error FLW 987 "The estimate holds no parasitics for [dict keys $wanted]"
    }
    return $blocks
}
proc merge_spef {base estimate target names} {
    set wanted {}
    foreach name $names { dict set wanted [spef_name $name] 1 }
    set input [open $base]
    set output [open $target w]
    set map {}
    set units {}
    set blocks ""
    set dropping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*([CR])_UNIT} $line -> kind]} {
            dict set units $kind [spef_scale $line]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set map $index [spef_name $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> reference]} {
            if {$blocks eq ""} { set blocks [estimate_blocks $estimate $names $units] }
            set name [expr {[dict exists $map $reference] ? [dict get $map $reference] : [spef_name $reference]}]
            set dropping [dict exists $wanted $name]
            if {$dropping} { incr dropped }
        }
        if {!$dropping} { puts $output $line }
        if {$dropping && [string match {\*END*} $line]} { set dropping 0 }
    }
    puts $output [join $blocks "\n"]
    close $input
    close $output
    return $dropped
}
if {$dry_run} {
    # The estimate writes one SPEF a corner, and both corners read the same layer values.
    estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/respin_dry_estimates.spef
    set estimates $::env(RESULTS_DIR)/respin_dry_estimates_slow.spef
    report_net -digits 2 [$less_n getName]
    set base_names [lmap net $changed { if {[string match respin_* [$net getName]]} continue; $net getName }]
    set merged $::env(RESULTS_DIR)/respin_dry.spef
    set dropped [merge_spef $::env(RESULTS_DIR)/base.spef $estimates $merged $changed_names]
    if {$dropped != [llength $base_names]} {
        utl::error FLW 990 "The base's SPEF holds $dropped of the [llength $base_names] changed nets that it should"
    }
    read_extracted $merged
    report_net -digits 2 [$less_n getName]
    report_parasitic_annotation
    utl::report "Dry run: [llength $base_names] changed nets of the base and [expr {[llength $changed] - [llength $base_names]}] new ones on global-route estimates, the rest on the base's extraction; no routed database written"
    change_figures ", dry run"
    # The netlist of the change, for equivalence and the scan checks, with the changed nets
    # left unrouted
    write_db $::env(RESULTS_DIR)/respin_dry.odb
    exit
}

# Access points for the route
# The router must put each V1 via of the changed nets back exactly where the base has it: run
# r17 showed that a net routed anew moves some of them, and a moved VIA12 whose enclosure
# reaches past its pin moves M1. So every pin on a changed net gets access points of its own:
# its base via alone where it has one. A pin without one keeps the point that pin access gave
# it where that lies above M1 or keeps the enclosure inside the pin; a spare's output, which
# has none, takes the one given to the same pin of another instance, and behind it every
# place on an M2 track whose VIA12 enclosure lies inside the pin. flow/respin.py creates them,
# since dbAccessPoint::create takes an index that Tcl can't pass, and flow/respin_route.tcl
# routes on them.
proc m2_tracks {} {
    foreach grid [[ord::get_db_block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq "M2"} { return [$grid getGridY] }
    }
    utl::error FLW 995 "No M2 tracks"
}
set tracks [m2_tracks]
set tech [ord::get_db_tech]
set pin_via [$tech findVia VIA12]
foreach box [$pin_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} { set pin_enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc inside_spots {iterm taken} {
    global tracks pin_enclosure
    lassign $pin_enclosure ex0 ey0 ex1 ey1
    set boxes [iterm_metal $iterm]
    set spots {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $ex1 - $ex0 || ($x0 + $x1) % 2} continue
        set x [expr {($x0 + $x1) / 2}]
        foreach y $tracks {
            if {$y < $y0 || $y > $y1} continue
            set enclosure [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}]]
            if {![covered $enclosure $boxes]} continue
            set clearance 1e9
            foreach point $taken {
                lassign $point tx ty
                set clearance [expr {min($clearance, hypot($x - $tx, $y - $ty))}]
            }
            lappend spots [list $clearance $x $y]
        }
    }
    if {[llength $spots] == 0} {
        utl::error FLW 995 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no M2 track gives a VIA12 inside the pin"
    }
    return [lmap spot [lsort -real -decreasing -index 0 $spots] { lrange $spot 1 2 }]
}
proc up_via {layer} {
    foreach via [[ord::get_db_tech] getVias] {
        if {[$via getBottomLayer] eq $layer} { return $via }
    }
    utl::error FLW 995 "No via up from [$layer getName]"
}

# Access points that pin access gave the same pin of other instances of the same cell and
# orientation, as relative place, layer and directions, most frequent first. Such a point
# passed pin access's own checks against the cell, so it is tried before a place of our own.
proc track_set {layer direction} {
    foreach grid [[ord::get_db_block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] ne $layer} continue
        set tracks {}
        foreach coordinate [$grid getGrid$direction] { dict set tracks $coordinate 1 }
        return $tracks
    }
    utl::error FLW 995 "No $layer tracks"
}
set on_track [track_set M2 Y]
set wanted {}
dict for {iterm boxes} $changed_pins {
    if {![dict exists $base_vias $iterm]} {
        dict set wanted "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]" 1
    }
}
set known_points {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![dict exists $wanted "$master [[$iterm getMTerm] getName]"]} continue
        foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] x y
            set accesses [lmap direction {NORTH SOUTH EAST WEST UP DOWN} {
                if {![$point hasAccess $direction]} continue
                set direction
            }]
            dict incr known_points [list $master [$inst getOrient] [[$iterm getMTerm] getName] [[$point getLayer] getName] $x $y [join $accesses ,]]
        }
    }
}
proc known_point {iterm} {
    global known_points on_track pin_enclosure
    set inst [$iterm getInst]
    lassign [$inst getLocation] ox oy
    lassign $pin_enclosure ex0 ey0 ex1 ey1
    set best ""
    dict for {key count} $known_points {
        lassign $key master orient pin layer x y
        if {$master ne [[$inst getMaster] getName] || $orient ne [$inst getOrient] || $pin ne [[$iterm getMTerm] getName] || $layer ne "M1"} continue
        set ax [expr {$ox + $x}]
        set ay [expr {$oy + $y}]
        if {![dict exists $on_track $ay]} continue
        set enclosure [list [expr {$ax + $ex0}] [expr {$ay + $ey0}] [expr {$ax + $ex1}] [expr {$ay + $ey1}]]
        if {![covered $enclosure [iterm_metal $iterm]]} continue
        if {$best eq "" || $count > [lindex $best 0]} { set best [list $count $ax $ay] }
    }
    return [lrange $best 1 end]
}

set access_insts {}
dict for {iterm boxes} $changed_pins {
    if {[llength [[$iterm getMTerm] getMPins]] != 1} {
        utl::error FLW 995 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has more than one pin shape group"
    }
    dict set access_insts [$iterm getInst] 1
}
set access_requests {}
set saved_access {}
set new_spots 0
set known_used 0
set own_points 0
foreach inst [dict keys $access_insts] {
    lassign [$inst getLocation] ox oy
    dict set saved_access $inst [$inst getPinAccessIdx]
    set taken {}
    set open {}
    foreach iterm [$inst getITerms] {
        if {![dict exists $changed_pins $iterm]} continue
        if {![dict exists $base_vias $iterm]} {
            lappend open $iterm
            continue
        }
        lassign [dict get $base_vias $iterm] x y name
        if {$name ne [$pin_via getName]} {
            utl::error FLW 995 "[$inst getName]/[[$iterm getMTerm] getName]: base via $name, [$pin_via getName] expected"
        }
        lappend access_requests [list $iterm M1 [expr {$x - $ox}] [expr {$y - $oy}] $name UP base]
        lappend taken [list $x $y]
    }
    foreach iterm $open {
        set candidates {}
        set pref [lindex [$iterm getPrefAccessPoints] 0]
        if {$pref ne ""} {
            lassign [$pref getPoint] x y
            set layer [$pref getLayer]
            lassign $pin_enclosure ex0 ey0 ex1 ey1
            set enclosure [list [expr {$ox + $x + $ex0}] [expr {$oy + $y + $ey0}] [expr {$ox + $x + $ex1}] [expr {$oy + $y + $ey1}]]
            if {[$layer getName] ne "M1"} {
                set accesses [lmap direction {NORTH SOUTH EAST WEST UP DOWN} {
                    if {![$pref hasAccess $direction]} continue
                    set direction
                }]
                lappend candidates [list [$layer getName] $x $y [[up_via $layer] getName] [join $accesses ,] own]
            } elseif {[covered $enclosure [iterm_metal $iterm]]} {
                lappend candidates [list M1 $x $y [$pin_via getName] UP own]
            }
        }

        # Behind the pin's own point, the router may take any of these. flow/respin.py drops
        # every one whose via comes too close to another net's metal (the first route shorted an
        # output's via to a held clock wire), and the router can then step aside.
        set known [known_point $iterm]
        if {[catch {inside_spots $iterm $taken} spots]} {
            if {[llength $candidates] == 0} { error $spots }
            set spots {}
        }
        if {$known ne ""} {
            set spots [linsert [lsearch -all -inline -not -exact $spots $known] 0 $known]
        }
        foreach spot $spots {
            lassign $spot x y
            lappend candidates [list M1 [expr {$x - $ox}] [expr {$y - $oy}] [$pin_via getName] UP [expr {$spot eq $known ? "known" : "spot"}]]
        }
        switch [lindex $candidates 0 end] {
            own { incr own_points }
            known { incr known_used }
            default { incr new_spots }
        }
        foreach candidate $candidates { lappend access_requests [list $iterm {*}$candidate] }
        lassign [lindex $candidates 0] layer x y
        if {$layer eq "M1"} { lappend taken [list [expr {$ox + $x}] [expr {$oy + $y}]] }
    }
}
dict for {iterm boxes} $changed_pins {
    dict set saved_prefs $iterm [$iterm getPrefAccessPoints]
}
set stream [open $::env(RESULTS_DIR)/respin_access_candidates.txt w]
foreach request $access_requests {
    lassign $request iterm layer x y via accesses kind
    puts $stream [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $layer $x $y $via $accesses $kind] " "]
}
close $stream
utl::report "Access point candidates: [llength $access_requests] for [dict size $changed_pins] pins on [dict size $access_insts] instances, [dict size $base_vias] at their base via, first choice $own_points at the access point that pin access gave them, $known_used at one that it gave the same pin of another instance, $new_spots at a place of our own"

if {![info exists ::respin_access_driver]} {
    utl::error FLW 994 "The respin routes only under flow/respin.py, which makes the access points"
}
