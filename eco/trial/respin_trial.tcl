# Respin trial: both late changes built from spare cells on a copy of a base database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(TRIAL_DATABASE)]]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set report_file $::env(REPORTS_DIR)/respin_trial_$stage.rpt
file delete $report_file

# Timing against the built tree, in the functional mode as sign-off reads it
# The flow leaves scan_en and test_mode free (TEST_CONTROLS_FREE) so that repair sees the shift
# paths; here they are held at 0 by the SDC.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Parasitics: placement estimates on the tree database, extraction on the routed one
# The extraction rules are one set for ASAP7, so one SPEF serves both corners. extract_parasitics
# rewrites every routed wire in memory, which the detailed router then misreads, so the base
# is extracted by extract.tcl in a process of its own, and this one extracts only after the
# trial database is written.
if {$routed} {
    define_process_corner -ext_model_index 0 X
}
proc load_parasitics {when} {
    global routed stage
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    set spef $::env(RESULTS_DIR)/respin_trial_${stage}_$when.spef
    if {$when ne "before"} {
        # With the via resistance that extract.tcl gave the "before" extraction
        source [file dirname $::env(LAYER_PARASITICS_FILE)]/extraction.tcl
        set_cut_resistance
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    } elseif {![file exists $spef]} {
        utl::error FLW 951 "No extraction of the base database: $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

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

# Clock port behind a clock pin, through the tree's buffers and inverters
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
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
        if {$clock ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $clock} continue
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

# One gate from a spare near the cells it joins: its inputs leave the tie net for their signals,
# and its output gets a new net. The dont_touch mark that keeps repair away is lifted while the
# pins change.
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
    global touched
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $to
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

# M1 wire segments and patches, and V1 vias, of a net's routing
# Tcl has no access to a patch's box, so a patch is known by the point that it hangs on.
set wire_decoder [odb::dbWireDecoder]
proc first_metal {net} {
    global wire_decoder
    set shapes {}
    set vias 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $shapes $vias] }
    $wire_decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$wire_decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$wire_decoder getPoint] 0 1]
            if {$last ne "" && $layer eq "M1"} { lappend shapes [list [$net getName] segment {*}$last {*}$point] }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            if {$layer eq "M1"} { lappend shapes [list [$net getName] patch {*}$last] }
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$wire_decoder getVia] : [$wire_decoder getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "M1"} { incr vias }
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

# Base figures
load_parasitics before
design_slack "Base"
set cells_before [llength [$block getInsts]]

# Registers that the changes read
set less [register u_mode.palette_less]
set equal [register u_mode.palette_equal]
set colors {}
foreach bit {49 50 51 52} {
    lappend colors [register "u_mode.choice_carried\[$bit\]"]
}
# carried_t puts colors at bits 52 to 49 of choice_carried: each must be what decision_colors takes,
# which is the inverse of its QN.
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

# Mode paths before the change
set mode_starts [lmap inst [concat $less $equal $colors] { sta_pin $inst CLK }]
set decision_ends [get_pins {u_mode.decision_*/D}]
set mode_before [worst_slack -from $mode_starts -to $decision_ends -path_delay max -scenes slow]
set mode_hold_before [worst_slack -from $mode_starts -to $decision_ends -path_delay min -scenes fast]
report_paths "Mode select before the change, slow" -from $mode_starts -to $decision_ends -path_delay max -scenes slow
utl::report "Mode select before the change: worst setup slack $mode_before ps at slow, worst hold slack $mode_hold_before ps at fast"

# Incremental global routing follows the netlist edits below, with the route stage's capacity.
if {$routed} {
    source [file dirname $::env(LAYER_PARASITICS_FILE)]/global_route.tcl
    global_route -start_incremental
}

# Change 1: a tie goes to palette when the block holds at most two colors
# SDFH has only QN, so each registered bit arrives inverted. The last color bit to arrive
# (c3, whose QN also crosses to the decision word) enters the last gate:
#   low_over_two = !((!c1 | !c0) & !c2)           c2 | c1 & c0
#   tie_few      = !(!equal | low_over_two)        equal & colors[2:0] <= 2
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
# A set and a clear in one cycle leave the flag set, as on bit 0.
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
# The true value of overshoot_previous: an inverter of the design drives one on the clock-tree
# database, but timing repair on the way to the routed one took it out, so a spare inverter
# stands in where no copy is left.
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

# Spare cells and tie-offs used, with the longest connection each cell makes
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
        regexp {^(spare_\d+)_} [$cell getName] -> group
        dict incr groups $group
        utl::report [format "%s: %-24s %-8s group %-9s at (%.1f, %.1f), longest connection %.1f um" $title \
            [$cell getName] [string map {_ASAP7_75t_R ""} [[$cell getMaster] getName]] $group {*}[centre $cell] $longest]
    }
    set ties [lmap group [dict keys $groups] { set group ${group}_tie }]
    utl::report "$title: [llength $cells] spare cells from groups $groups; tie cells whose nets are cut: [llength $ties] ($ties); inputs taken off tie nets $freed, left on them as constants $constants"
}

# Flag flip-flop: clock leaf and scan chain, which the change leaves as they were
set leaf [[$flag_flop findITerm CLK] getNet]
set leaf_output [$leaf getFirstOutput]
if {$leaf_output eq "NULL"} {
    utl::warn FLW 957 "[$flag_flop getName] CLK is on [$leaf getName], which no tree buffer drives"
} else {
    set leaf_driver [$leaf_output getInst]
    set sinks 0
    set functional 0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        incr sinks
        if {![string match spare_* [[$iterm getInst] getName]]} { incr functional }
    }
    utl::report "Flag flip-flop [$flag_flop getName]: CLK on [$leaf getName] from [$leaf_driver getName] ([[$leaf_driver getMaster] getName]), a [clock_source $leaf] leaf with $sinks clock pins, $functional of them on functional registers; the same leaf as [$previous getName]: [expr {$leaf eq [[$previous findITerm CLK] getNet]}]"
}

# Scan chains, counted back from each scan_out port
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    lassign [chain_position [$bterm getNet]] port length
    dict set chains $port [list [$bterm getName] $length]
}
lassign [chain_position [[$flag_flop findITerm SI] getNet]] port position
lassign [dict get $chains $port] end length
set lengths [lmap {key value} $chains { lindex $value 1 }]
utl::report "Flag flip-flop in the chain from $port to $end, position [expr {$position + 1}] of $length; SI from [[driver [[$flag_flop findITerm SI] getNet]] getName]"
utl::report "Scan chains: [dict size $chains], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
utl::report "Cells: $cells_before before, [llength [$block getInsts]] after"

# Figures after the change, labelled with how the parasitics were had
proc change_figures {label} {
    global palette_n mode_starts decision_ends mode_before mode_hold_before flag_flop flag_read
    design_slack "Trial$label"
    set through [sta::find_net [$palette_n getName]]
    set mode_after [worst_slack -from $mode_starts -to $decision_ends -path_delay max -scenes slow]
    set new_gates [worst_slack -through $through -to $decision_ends -path_delay max -scenes slow]
    report_paths "Mode select through the new gates, slow$label" -through $through -to $decision_ends -path_delay max -scenes slow
    report_paths "Mode select through the new gates, fast hold$label" -through $through -to $decision_ends -path_delay min -scenes fast
    set mode_hold_after [worst_slack -from $mode_starts -to $decision_ends -path_delay min -scenes fast]
    utl::report "Mode select after the change$label: worst setup slack $mode_after ps at slow, $new_gates ps through the new gates (base $mode_before ps)"
    utl::report "Mode select after the change$label: worst hold slack $mode_hold_after ps at fast, [worst_slack -through $through -to $decision_ends -path_delay min -scenes fast] ps through the new gates (base $mode_hold_before ps)"

    set flag_d_pin [sta_pin $flag_flop D]
    report_paths "Flag input, slow$label" -to $flag_d_pin -path_delay max -scenes slow
    report_paths "Flag input, fast hold$label" -to $flag_d_pin -path_delay min -scenes fast
    report_paths "Flag read, slow$label" -through [sta::find_net [$flag_read getName]] -path_delay max -scenes slow
    report_paths "Flag read, fast hold$label" -through [sta::find_net [$flag_read getName]] -path_delay min -scenes fast
    utl::report "Flag flip-flop D$label: setup [worst_slack -to $flag_d_pin -path_delay max -scenes slow] ps at slow, hold [worst_slack -to $flag_d_pin -path_delay min -scenes fast] ps at fast"
    utl::report "Flag read$label: setup [worst_slack -through [sta::find_net [$flag_read getName]] -path_delay max -scenes slow] ps at slow, hold [worst_slack -through [sta::find_net [$flag_read getName]] -path_delay min -scenes fast] ps at fast"
}

# Routing of the touched nets
# Only V1 and above may change: every M1 shape of the design is compared before and after.
set touched [lsort -unique [lmap net $touched { if {$net eq "NULL"} continue; set net }]]
if {$routed} {
    set metal_before [design_first_metal]
    set vias_before 0
    foreach net $touched {
        incr vias_before [lindex [first_metal $net] 1]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
}
# TRIAL_DETAILED_ROUTE=0 stops a routed trial at the incremental global route and times the
# change on global-route estimates of every net (the extraction of the untouched nets can't be
# mixed with estimates of the touched ones). No database is written then.
set detailed [expr {![info exists ::env(TRIAL_DETAILED_ROUTE)] || $::env(TRIAL_DETAILED_ROUTE)}]
if {$routed && !$detailed} {
    estimate_parasitics -global_routing
    utl::report "Detailed routing left out (TRIAL_DETAILED_ROUTE=0): figures on global-route estimates"
    change_figures ", global-route estimates"
    exit
}
if {$routed} {
    # As in the ECO, the fillers come out for the detailed router and go back after it, on the
    # same free sites, since no cell moves. (With them in place, the trial on r10's final
    # database read 1,540 violations after the router's first pass and was stopped for time;
    # the ECO without fillers read 2,923, so the fillers are not shown to be their cause.)
    remove_fillers
    set drc_file $::env(REPORTS_DIR)/respin_trial_${stage}_drc.rpt
    detailed_route -output_drc $drc_file -verbose 1
    set violations 0
    if {[file exists $drc_file]} {
        set stream [open $drc_file]
        set violations [regexp -all {violation type} [read $stream]]
        close $stream
    }
    utl::report "Routing violations after the change: $violations"
    filler_placement $::env(FILL_CELLS)
    connect_supplies

    set vias_after 0
    foreach net $touched {
        lassign [first_metal $net] shapes vias
        incr vias_after $vias
        if {[llength $shapes] > 0} {
            utl::report "M1 on [$net getName]: [llength $shapes] shapes"
        }
    }
    set metal_after [design_first_metal]
    set removed 0
    set added 0
    foreach shape $metal_before {
        if {[lsearch -sorted -exact $metal_after $shape] < 0} { incr removed }
    }
    foreach shape $metal_after {
        if {[lsearch -sorted -exact $metal_before $shape] < 0} { incr added }
    }
    utl::report "Touched nets: [llength $touched], V1 vias on them $vias_before before and $vias_after after"
    utl::report "M1 routing shapes: [llength $metal_before] before, [llength $metal_after] after; $removed removed, $added added"
}

write_db $::env(RESULTS_DIR)/respin_trial_$stage.odb
write_verilog $::env(RESULTS_DIR)/respin_trial_$stage.v

# Figures after the change
load_parasitics after
change_figures ""
