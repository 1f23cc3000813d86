# Scan chains stitched by placement (sourced by global_place.tcl, after the spare groups)
#
# Sixteen chains of equal length run from scan_in[k] to scan_out[k]. Each covers a vertical
# strip of the core, down its west half and back up its east half, so that both ends are near
# the north edge. Within a chain the ring_clk flip-flops come first, then a lockup latch on
# ring_clk, then the clk flip-flops. A synchronizer's stages stay next to each other, so that
# no chain ends on a first stage and a first stage feeds only its second stage.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Flip-flops within a few gates of a net, backward or forward
proc is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
proc fanin_registers {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} { return $found }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $found }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list $inst] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]] }
    }
    return [lsort -unique $found]
}
proc fanout_registers {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend found {*}[fanout_registers [$output getNet] [expr {$depth - 1}]] }
        }
    }
    return [lsort -unique $found]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk}} {
        utl::error FLW 921 "[$inst getName] is clocked from '$port', not from clk or ring_clk"
    }
    set domain($inst) $port
}

# Synchronizers
# A flip-flop fed within three gates from the other domain is a first stage. Its successor is
# the one flip-flop that its output reaches, through the synchronous reset gating.
set synchronizers 0
foreach inst $flops {
    set foreign 0
    foreach source [fanin_registers [[$inst findITerm D] getNet] 3] {
        if {[info exists domain($source)] && $domain($source) ne $domain($inst)} { set foreign 1 }
    }
    if {!$foreign} continue
    set current $inst
    while 1 {
        set loads [fanout_registers [[$current findITerm QN] getNet] 3]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        if {$load eq $inst || ![info exists domain($load)] || $domain($load) ne $domain($current) || [info exists has_previous($load)]} break
        set next_stage($current) $load
        set has_previous($load) 1
        set current $load
    }
    if {[info exists next_stage($inst)]} { incr synchronizers }
}

# Units: a synchronizer's stages, or one flip-flop
set units {}
foreach inst $flops {
    if {[info exists has_previous($inst)]} continue
    set unit [list $inst]
    set current $inst
    while {[info exists next_stage($current)]} {
        set current $next_stage($current)
        lappend unit $current
    }
    lappend units $unit
}

proc unit_x {unit} { return [lindex [[lindex $unit 0] getLocation] 0] }
proc unit_y {unit} { return [lindex [[lindex $unit 0] getLocation] 1] }
proc by_x {a b} { return [expr {[unit_x $a] - [unit_x $b]}] }
proc by_y {a b} { return [expr {[unit_y $a] - [unit_y $b]}] }

# Strips of equal flip-flop count, west to east
set total [llength $flops]
set units [lsort -command by_x $units]
set chains {}
set chain {}
set placed 0
foreach unit $units {
    lappend chain $unit
    incr placed [llength $unit]
    if {$placed * $chain_count >= $total * ([llength $chains] + 1) && [llength $chains] < $chain_count - 1} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain

# Order within a strip: ring_clk first, then clk; each down the west half and up the east half.
proc serpentine {units} {
    set units [lsort -command by_x $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -decreasing -command by_y [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -command by_y [lrange $units $half end]]
    return [concat $west $east]
}

set ring_clock_net ""
set lockups 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set ring_units {}
    set clk_units {}
    foreach unit [lindex $chains $k] {
        if {$domain([lindex $unit 0]) eq "ring_clk"} { lappend ring_units $unit } else { lappend clk_units $unit }
    }
    set order {}
    foreach unit [concat [serpentine $ring_units] [serpentine $clk_units]] { lappend order {*}$unit }

    # Chain input: the scan_in port, or the buffer that the flow put behind it
    set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$k\]"]
        [$block findBTerm "scan_in\[$k\]"] connect $port_net
    }
    set previous $port_net
    foreach iterm [$port_net getITerms] {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            set previous [[$load findITerm Y] getNet]
        }
    }

    set previous_domain ""
    foreach inst $order {
        if {$previous_domain eq "ring_clk" && $domain($inst) eq "clk"} {
            # Lockup latch: transparent while ring_clk is low, so the clk flip-flop that follows
            # sees the ring data half a period after the ring edge.
            set last_ring $previous_inst
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$k"]
            [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set latch_out [odb::dbNet_create $block "scan_lockup_${k}_q"]
            [$latch findITerm Q] connect $latch_out
            $latch setLocation {*}[$last_ring getLocation]
            $latch setPlacementStatus PLACED
            set previous $latch_out
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            # A spare flip-flop drives nothing until the respin.
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        set previous_domain $domain($inst)
        set previous_inst $inst
    }

    # Chain output: replace the RTL's constant on scan_out, at the flow's port buffer if any.
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
        set constant [$sink getNet]
        $sink disconnect
        $sink connect $previous
    } else {
        set constant $out_net
        $out_port disconnect
        $out_port connect $previous
    }
    if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] <= 1} {
        foreach iterm [$constant getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        odb::dbNet_destroy $constant
    }
    lappend lengths [llength $order]
}
utl::report "Scan chains: $chain_count, lengths $lengths, $lockups lockup latches, $total flip-flops, $synchronizers synchronizers kept whole"
