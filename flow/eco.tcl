# Timing and clock ECO on a routed database (make eco), one round
# The Makefile runs four rounds, each on the routed result of the one before, so that every
# round sees the earlier rounds' new cells on their routed wires. ECO_INPUT
# and ECO_OUTPUT name the databases in the results folder, ECO_STEM the round's files
# (STEM_before.spef from extract.tcl, STEM_after.spef and STEM_drc.rpt from this script).

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_INPUT ECO_OUTPUT ECO_STEM} {
    if {![info exists ::env($name)]} { utl::error FLW 933 "$name is not set" }
}
load_design $::env(ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] unique_names.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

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

# Nets named like their buffers are renamed as extract.tcl renamed them for the SPEF.
rename_clashing_nets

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
read_extracted $::env(RESULTS_DIR)/$::env(ECO_STEM)_before.spef

proc slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc report_eco_slack {when} {
    utl::report [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when [slack max] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min]]
}
report_eco_slack Routed

# Port budgets at each corner's mean
# With SS and FF loaded together, at_mean_arrival picks the register nearest the mean at both
# corners at once. On r13's database the clk register sat 20.1 ps after the SS mean and 8.3 ps
# after the FF mean. Sign-off loads one corner at a time and counts from a register at that
# corner's mean, so here input hold at FF read 7.5 ps better than there (wb_ready to
# u_output.wb_valid: +5.1 ps here, -2.4 ps there), and input setup at SS 20 ps worse, which
# kept hold repair off such paths. Each port budget of the SDC is therefore moved by the
# register's offset at the corner that judges it: minimum delays at FF, maximum ones at SS.
proc reference_offsets {clock} {
    set keys [array names ::clock_arrival::chosen $clock,*]
    if {[llength $keys] != 1} {
        utl::error FLW 935 "$clock has [llength $keys] reference registers in this session, one expected"
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set offsets {}
    foreach {side corner} {min fast max slow} {
        dict set offsets $side [expr {[clock_pin_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
    }
    return [list $pin $offsets]
}
set budgets_sdc $::env(RESULTS_DIR)/$::env(ECO_STEM)_budgets.sdc
write_sdc $budgets_sdc
set stream [open $budgets_sdc]
set budget_lines [split [read $stream] \n]
close $stream
foreach clock {clk ring_clk} {
    lassign [reference_offsets $clock] pin offsets
    set reference($clock) [list $pin [dict get $offsets min]]
    set pin_name [get_full_name $pin]
    set moved 0
    foreach line $budget_lines {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> kind value line_clock side line_pin port]} continue
        if {$line_clock ne $clock || $line_pin ne $pin_name} continue
        set offset [dict get $offsets $side]
        set value [expr {$kind eq "input" ? $value - $offset : $value + $offset}]
        set_${kind}_delay -clock $clock -reference_pin $pin -$side $value [get_ports $port]
        incr moved
    }
    if {$moved == 0} { utl::error FLW 936 "no port budget of $clock counts from $pin_name" }
    utl::report [format "Port budgets of %s from %s: %d moved, by %+.1f ps at FF and %+.1f ps at SS" \
        $clock $pin_name $moved [dict get $offsets min] [dict get $offsets max]]
}
report_eco_slack "Port budgets at each corner's mean"

# Every edit is judged on the extracted parasitics
# No estimate replaces them (r10's ECO judged hold on placement estimates, which showed one
# endpoint short where extraction showed 24). A net that an edit makes has no parasitics until
# it is routed, so it counts as its pins' load only: a new hold buffer then reads a little fast,
# which errs on the safe side, and setup is repaired with a margin for the new wires.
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

# Clock-pin slew, 60 ps at TT
# The flow loads SS and FF only. On r10's extraction the register clock pins read 0.85 to 0.94
# of their SS slew at TT (the wires set most of it), so 62 ps at SS stands for at most 58.3 ps
# at TT. The pins over it were far from their driver: the few registers on an upper tree net,
# or one end of a leaf. Those pins go on a buffer of their own among them, which leaves the
# rest of the tree and its latency as they are; the hold and setup repairs below then see the
# later clock at those registers. The SRAM clock pins are left out: there TT read 0.7 of SS
# (49 ps at worst on r10), and a buffer would move the SRAMs' clock against their registers.
proc clock_pin_slew {pin} {
    return [get_property -object_type pin $pin slew_max]
}
proc repair_register_clock_slew {limit cell} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set over {}
    set worst 0.0
    set port_names [lmap inst [port_registers] { $inst getName }]
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $port_names} continue
        set slew [clock_pin_slew $pin]
        if {$slew <= $limit} continue
        set worst [expr {max($worst, $slew)}]
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend over [[$iterm getNet] getName] $iterm
    }
    utl::report [format "Clock-pin slew at SS: %d nets with pins over %.1f ps, worst %.1f ps" \
        [dict size $over] $limit $worst]
    # Pins within reach of a group's centre share its buffer; farther ones start a group.
    set dbu [$block getDbUnitsPerMicron]
    set reach_limit [expr {20 * $dbu}]
    dict for {name iterms} $over {
        set groups {}
        foreach iterm $iterms {
            lassign [center [$iterm getBBox]] pin_x pin_y
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] x y members
                if {abs($pin_x - $x) + abs($pin_y - $y) > $reach_limit} continue
                lappend members [list $iterm $pin_x $pin_y]
                set n [llength $members]
                set x [expr {($x * ($n - 1) + $pin_x) / $n}]
                set y [expr {($y * ($n - 1) + $pin_y) / $n}]
                lset groups $i [list $x $y $members]
                set joined 1
                break
            }
            if {!$joined} { lappend groups [list $pin_x $pin_y [list [list $iterm $pin_x $pin_y]]] }
        }
        foreach group $groups {
            lassign $group x y members
            set reach 0
            foreach member $members {
                lassign $member iterm pin_x pin_y
                set reach [expr {max($reach, abs($pin_x - $x) + abs($pin_y - $y))}]
            }
            set loads [lmap member $members { lindex $member 0 }]
            set buffer [insert_buffer_at [$block findNet $name] $loads $cell ${name}_slew $x $y]
            utl::report [format "Clock slew: %d pins of %s on %s at (%.1f, %.1f) um, farthest %.1f um" \
                [llength $loads] $name [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$reach / double($dbu)}]]
        }
    }
    return [dict size $over]
}
# Port registers must see the clock within 47.6 ps of the mean arrival, and a slew buffer in
# front of one put it 74 ps late at SS (run r12). So the slew repair below leaves port
# registers out, and one that an earlier round put behind a slew buffer goes back to the
# buffer's input net where it sits more than 45 ps from the mean at SS. (Moving such registers
# to a nearby leaf instead was tried in this round on r12's database: the ungated leaves near
# them were 64 to 102 ps off the mean.) A slew buffer left without loads goes.
proc port_registers_off_slew_buffers {limit} {
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach inst [clock_port_registers clk] {
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {[$net getFirstOutput] eq "NULL"} continue
        set buffer [[$net getFirstOutput] getInst]
        if {![string match *_slew* [$buffer getName]]} continue
        set deviation [expr {[clock_pin_arrival [sta::find_pin "[$inst getName]/CLK"] clk slow] - $mean}]
        if {abs($deviation) <= $limit} continue
        set input [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        incr moved
        utl::report [format "Port register %s/CLK (%+.1f ps from the mean at SS) moved from %s back to %s" \
            [$inst getName] $deviation [$net getName] [$input getName]]
        set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
        if {[llength $loads] == 0} {
            utl::report "Slew buffer [$buffer getName] removed, no loads left"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    if {$moved > 0} {
        sta::worst_slack_cmd max
        foreach inst [clock_port_registers clk] {
            set deviation [expr {[clock_pin_arrival [sta::find_pin "[$inst getName]/CLK"] clk slow] - $mean}]
            if {abs($deviation) > $limit} {
                utl::warn FLW 934 [format "Port register %s still %+.1f ps from the mean at SS (new wires unrouted)" [$inst getName] $deviation]
            }
        }
    }
    return $moved
}
port_registers_off_slew_buffers 45.0

# ECO_CLOCK_EDITS=0 leaves the tree alone (the last round), since a new clock buffer counts
# as unrouted in the hold repair below, and its routed delay comes on top of the capture clock.
if {![info exists ::env(ECO_CLOCK_EDITS)] || $::env(ECO_CLOCK_EDITS)} {
    repair_register_clock_slew 62.0 BUFx8_ASAP7_75t_L
}
sta::worst_slack_cmd max
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set worst_slew [expr {max($worst_slew, [clock_pin_slew $pin])}]
}
utl::report [format "Register clock-pin slew at SS after the edits: worst %.1f ps (new nets unrouted)" $worst_slew]

# Setup at SS, then hold at FF, in the functional mode
# Only sizing, pin swaps and threshold swaps mend setup, so no net is split or rebuffered.
report_eco_slack "After the clock edits"
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -verbose

# Hold in shift mode
# As the shift constraints do, the crossings between the clocks are timed, and the scan inputs
# are budgeted from the mean clk arrival with no minimum delay, less the FF offset above. The
# functional constraints give the scan inputs no input delay and no hold check. scan_en is held
# at 1 so that every scan flip-flop takes its scan input. test_mode stays free: OpenSTA passes
# no clock through an ICG whose SE is held at 1, and the registers behind the unit gates would
# go untimed. The mean clk arrival is read with the gates passing, as
# sign-off reads it. Its input delay (with a reference pin, so it can't be unset) stays
# afterwards, where the functional bound on the scan inputs' setup is a set_max_delay and
# their hold check is taken off again.
proc repair_scan_hold {args} {
    set scan_in [get_ports {scan_in[*]}]
    set crossings {{clk ring_clk} {ring_clk clk}}
    unset_path_exceptions -hold -from $scan_in
    lassign $::reference(clk) pin offset
    set_input_delay -clock clk -reference_pin $pin -min [expr {-$offset}] $scan_in
    foreach pair $crossings {
        unset_path_exceptions -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
    }
    set_case_analysis 1 [get_ports scan_en]
    utl::report [format "Shift mode before repair: hold %.1f ps" [slack min]]
    repair_timing -hold {*}$args
    utl::report [format "Shift mode after repair: hold %.1f ps" [slack min]]
    unset_case_analysis [get_ports scan_en]
    foreach pair $crossings {
        set_false_path -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
    }
    set_false_path -hold -from $scan_in
}
repair_scan_hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -verbose
report_eco_slack "Repaired, extracted parasitics and unrouted new nets"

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
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $state 2] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets $net_name $net }
    }
}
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
# Pins that the detailed router found without an access point in an earlier attempt of this
# stage (DRT-1231, which stops it), on nets that the edits left alone. It ripped those nets up
# in a later pass around its violations and could not reach the pin again. Their wires go too,
# so that they are routed from new guides in the first pass (the Makefile runs the stage again
# with the failed attempts' logs in ECO_ACCESS_LOGS).
proc find_access_pin {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
if {[info exists ::env(ECO_ACCESS_LOGS)]} {
    foreach log $::env(ECO_ACCESS_LOGS) {
        set stream [open $log]
        set text [read $stream]
        close $stream
        foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set iterm [find_access_pin $pin_name]
            if {$iterm eq "NULL"} {
                utl::error FLW 932 "$log names $pin_name, whose instance is not in the database"
            }
            set net [$iterm getNet]
            utl::report "Routed again for its pin access ($pin_name): [$net getName]"
            dict set changed_nets [$net getName] $net
        }
    }
}
# Pins that earlier attempts on this placement met without an access point
# (flow/eco_access_pins.txt). Their nets are routed anew from the first attempt. A pin whose
# register is not in this database, or is on another net, is reported and left alone.
set stream [open [file join [file dirname [info script]] eco_access_pins.txt]]
set known_lines [split [read $stream] \n]
close $stream
foreach line $known_lines {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> stem pin_name]} {
        utl::error FLW 937 "eco_access_pins.txt: unparsed line '$line'"
    }
    if {$stem ne $::env(ECO_STEM)} continue
    set iterm [find_access_pin $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::report "Known access pin $pin_name: not in this database, left alone"
        continue
    }
    set net [$iterm getNet]
    utl::report "Routed again for a known access pin ($pin_name): [$net getName]"
    dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: [dict size $changed_nets] nets to route again"
global_route -end_incremental

# ECO_DRY_RUN=1 stops here, to judge the edits and the legalization before the long route.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    utl::report "Dry run: stopped before detailed routing, no database written"
    exit
}

# Detailed routing of the changed nets, then fill and supplies again
# A round that changed nothing leaves the wires as they are.
# Every other routed net is held as a special net meanwhile, since a plain detailed_route
# reads and checks all wires of the die and rips up untouched nets near its violations.
# The names of the nets routed go to the region check of flow/eco_drc.tcl.
set routed {}
if {[dict size $changed_nets] > 0} {
    set routed [route_changed_nets [dict values $changed_nets] -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1]
} else {
    utl::report "ECO: nothing changed, detailed routing left out"
}
write_name_list [routed_nets_file 1] $routed
filler_placement $::env(FILL_CELLS)
connect_supplies
rename_clashing_nets

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc

# Figures after the ECO
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_after.spef
read_extracted $::env(RESULTS_DIR)/$::env(ECO_STEM)_after.spef
report_eco_slack "After the ECO"
