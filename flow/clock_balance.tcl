# Clock balance and repair procedures, after the tree (clock_repair.tcl) and in the ECO (eco.tcl)

# Clock arrival at a register clock pin, in ps, midway between early and late as the port
# budgets count it
proc clock_pin_arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Registers on port paths: the first registers behind each data input and the last ones ahead
# of each output, through combinational cells
proc port_registers {{skip {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}}} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skipped 0
        foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
        if {$skipped || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pending [list $net]
        set seen {}
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set next [$other getNet]
                    if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND CLOCK}} { lappend pending $next }
                }
            }
        }
    }
    return [dict values $found]
}

# Port registers clocked by one clock
proc clock_port_registers {clock} {
    sta::worst_slack_cmd max
    set registers {}
    foreach inst [port_registers] {
        if {[clock_pin_arrival [sta::find_pin "[$inst getName]/CLK"] $clock slow] ne ""} { lappend registers $inst }
    }
    return $registers
}

# A buffer from net to the given loads (iterms or bterms), placed at x y in DBU
# The resizer's insert_buffer stops on estimated parasitics here (EST-0104), so the database
# is edited directly and the timer follows its callbacks.
proc insert_buffer_at {net loads cell name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType [$net getSigType]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock pins of the registers on one clock, with the net that drives each
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $inst]} continue
        if {[clock_pin_arrival $pin $clock slow] eq ""} continue
        lappend pins $pin
    }
    return $pins
}

# Buffers between a clock port and its tree, until the clock's mean register arrival at the
# fast corner reaches the target. Each buffer goes one row further from the port. The first
# buffer gives the step, and the rest but the last go in at once.
proc delay_clock_root {clock target cell} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    lassign [center [$bterm getBBox]] x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count 0
    set arrival [mean_clock_arrival $clock fast]
    set batch 1
    while {$arrival < $target} {
        for {set index 0} {$index < $batch} {incr index} {
            set y [expr {$y - $row_height}]
            set net [$bterm getNet]
            insert_buffer_at $net [$net getITerms] $cell ${clock}_delay_$count $x $y
            incr count
        }
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_clock_arrival $clock fast]
        set step [expr {max(1.0, ($arrival - $previous) / $batch)}]
        set batch [expr {max(1, int(($target - $arrival) / $step) - 1)}]
    }
    return $count
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next size of a clock buffer, or "" at the largest
proc larger_buffer {master} {
    set sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.)$} $master -> size suffix]} { return "" }
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return [lindex $sizes [expr {$index + 1}]]$suffix
}

# Clock-pin slew at SS
# A leaf that also clocks an SRAM carries the wire to the macro's pins. Those pins get a
# buffer of their own first; a leaf still over the limit then gets a larger driver.
proc repair_clock_slew {limit} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 2} {incr round} {
        sta::worst_slack_cmd max
        set nets {}
        foreach pin [sta::all_registers -clock_pins] {
            if {[get_property -object_type pin $pin slew_max] <= $limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
        if {[dict size $nets] == 0} break
        dict for {name net} $nets {
            set macro_pins {}
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend macro_pins [$iterm getInst]/[[$iterm getMTerm] getName]
                } else {
                    incr registers
                }
            }
            if {[llength $macro_pins] > 0 && $registers > 0} {
                set pins {}
                set x 0
                set y 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
                    lappend pins $iterm
                    lassign [center [$iterm getBBox]] pin_x pin_y
                    set x [expr {$x + $pin_x}]
                    set y [expr {$y + $pin_y}]
                }
                set x [expr {$x / [llength $pins]}]
                set y [expr {$y / [llength $pins]}]
                insert_buffer_at $net $pins BUFx8_ASAP7_75t_L ${name}_macro $x $y
                utl::report "Clock slew: SRAM clock pins of $name on a buffer of their own"
                continue
            }
            set driver [[$net getFirstOutput] getInst]
            set larger [larger_buffer [[$driver getMaster] getName]]
            if {$larger eq ""} {
                utl::warn FLW 941 "Clock slew: $name is over $limit ps with the largest driver"
                continue
            }
            $driver swapMaster [[ord::get_db] findMaster $larger]
            utl::report "Clock slew: [$driver getName] resized to $larger"
        }
        estimate_parasitics -placement
    }
}

# Buffers and the hold repair's delay cells
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# A buffer at every data port
# Scan chains are stitched after the flow buffers the ports, so scan inputs and outputs
# reach their flip-flops directly.
proc buffer_open_ports {cell} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {clk ring_clk}} continue
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffered [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
        } else {
            set driver [$net getFirstOutput]
            set buffered [expr {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength $iterms] == 1}]
        }
        if {$buffered} continue
        lassign [center [$bterm getBBox]] x y
        set suffix [regsub -all {[][]} [$bterm getName] _]
        if {[$bterm getIoType] eq "INPUT"} {
            set loads $iterms
        } else {
            set loads [list $bterm]
        }
        insert_buffer_at $net $loads $cell port_buffer_$suffix $x $y
        utl::report "Port buffer on [$bterm getName]"
    }
}

# {register {corner ps}} for the registers of one clock, and {mean {corner ps}}
proc port_register_arrivals {registers clock} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach corner {slow fast} {
        dict set arrivals mean $corner [mean_clock_arrival $clock $corner]
    }
    foreach inst $registers {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        foreach corner {slow fast} {
            set time [clock_pin_arrival $pin $clock $corner]
            if {$time ne ""} { dict set arrivals [$inst getName] $corner $time }
        }
    }
    return $arrivals
}

# The clock net one buffer nearer the root, or "" where a gate, a port or no buffer drives it
proc parent_clock_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    return [[$inst findITerm A] getNet]
}

# The unit or enable clock gate that drives a register's tree, if any
proc clock_gate_above {net} {
    while {$net ne ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net [parent_clock_net $net]
    }
    return ""
}

# Port registers near the mean clock arrival
# Deviations are predicted as the placement estimate plus each register's difference between
# extraction and estimate before any edit. A late register behind a clock gate moves its gate
# one buffer nearer the root; a late register on a plain leaf moves itself; early registers
# get a buffer in front of their clock pins. Each round measures again.
proc balance_port_registers {registers clock extracted estimated limit} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        set now [port_register_arrivals $registers $clock]
        set late {}
        set early {}
        set worst 0.0
        foreach inst $registers {
            set name [$inst getName]
            if {![dict exists $now $name]} continue
            foreach corner {slow fast} {
                set offset [expr {[dict get $extracted $name $corner] - [dict get $estimated $name $corner]
                    - [dict get $extracted mean $corner] + [dict get $estimated mean $corner]}]
                set deviation [expr {[dict get $now $name $corner] - [dict get $now mean $corner] + $offset}]
                set worst [expr {max($worst, abs($deviation))}]
                if {$deviation > $limit} { dict set late $name $inst }
                if {$deviation < -$limit} { dict set early $name $inst }
            }
        }
        utl::report [format "Port registers of %s, round %d: worst predicted deviation %.1f ps, %d late, %d early" \
            $clock $round $worst [dict size $late] [dict size $early]]
        if {[dict size $late] == 0 && [dict size $early] == 0} break

        set moved {}
        dict for {name inst} $late {
            set leaf [[$inst findITerm CLK] getNet]
            set gate [clock_gate_above $leaf]
            if {$gate ne ""} {
                if {[dict exists $moved [$gate getName]]} continue
                set pin [$gate findITerm CLK]
            } else {
                set pin [$inst findITerm CLK]
            }
            set parent [parent_clock_net [$pin getNet]]
            if {$parent eq ""} {
                utl::warn FLW 942 "Port register $name is late and its clock has no buffer above to move to"
                continue
            }
            $pin disconnect
            $pin connect $parent
            dict set moved [[$pin getInst] getName] 1
            utl::report "Port registers: [[$pin getInst] getName]/CLK moved up to [$parent getName]"
        }

        set groups {}
        dict for {name inst} $early {
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend groups [$leaf getName] $inst
        }
        dict for {leaf insts} $groups {
            set pins [lmap inst $insts {$inst findITerm CLK}]
            lassign [center [[lindex $insts 0] getBBox]] x y
            set suffix [regsub -all {[^A-Za-z0-9_]} $leaf _]
            insert_buffer_at [$block findNet $leaf] $pins BUFx4_ASAP7_75t_L port_delay_${round}_$suffix $x $y
            utl::report "Port registers: [llength $pins] early clock pins on $leaf behind a buffer"
        }
        estimate_parasitics -placement
    }
}

# Hold in shift mode
# The functional SDC leaves hold between the clocks unchecked, because they are asynchronous
# there. For shift, those checks come back and the test controls are held as the shift SDC
# holds them; the clock edges coincide at zero in both modes, so the hold checks are the
# shift mode's. The functional constraints are restored afterwards.
proc repair_shift_hold {args} {
    set crossings {{clk ring_clk} {ring_clk clk}}
    foreach pair $crossings {
        unset_path_exceptions -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
    }
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    utl::report [format "Shift mode before repair: hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    repair_timing -hold {*}$args
    utl::report [format "Shift mode after repair: hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    foreach pair $crossings {
        set_false_path -hold -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]
    }
}
