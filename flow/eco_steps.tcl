# Steps of an ECO round on the routed database, as procedures for rounds after the four of
# flow/eco.tcl (flow/eco_port_slew.tcl)
# Each is the step of flow/eco.tcl with the same name in its comments, written as a procedure.
# flow/eco.tcl sources this file for route_changed_nets and keeps its own inline copies of
# the other steps.

proc eco_require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)]} { utl::error FLW 933 "$name is not set" }
    }
}

# Extracted parasitics at both corners (one set of rules for ASAP7, so one SPEF serves both)
proc read_extracted {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc report_eco_slack {when} {
    utl::report [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $when [slack max] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min]]
}

# Place, cell and pin nets of an instance, so that moves, resizes, pin swaps and moved clock
# pins all count as changes
proc instance_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
proc design_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [instance_state $inst]
    }
    return $state
}

# A repair that can't be legalized stops the stage. Cells that the ECO left alone are locked
# meanwhile, so that only new and resized cells move and the wires of their neighbours stay.
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Nets of every new, moved, resized or reconnected cell, and every net that such a cell left
proc changed_nets {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name state} $before {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name [lindex $state 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net_name $net }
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
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net_name $net }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
        }
    }
    return $changed
}

# The changed nets' wires go, the incremental global route gives them guides, and they are
# routed again; then fill and supplies, the database, and the figures on a new extraction.
# The names of the nets routed go to routed_nets_file for the region check of
# flow/eco_drc.tcl. ECO_DRY_RUN=1 stops before detailed routing, with no database written.
proc route_changed_and_write {changed {pass 1}} {
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "ECO: [dict size $changed] nets to route again"
    global_route -end_incremental
    if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
        utl::report "Dry run: stopped before detailed routing, no database written"
        exit
    }
    set routed {}
    if {[dict size $changed] > 0} {
        set router_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc[expr {$pass == 1 ? "" : $pass}].rpt
        set routed [route_changed_nets [dict values $changed] -output_drc $router_report -verbose 1]
    } else {
        utl::report "ECO: nothing changed, detailed routing left out"
    }
    write_name_list [routed_nets_file $pass] $routed
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    rename_clashing_nets
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_after.spef
    read_extracted $::env(RESULTS_DIR)/$::env(ECO_STEM)_after.spef
    report_eco_slack "After the ECO"
}

# Detailed routing of the given nets alone
# On a routed database the router reads every net's guides and wires, and it works over
# the whole die whatever the change: in run r16 round 5 changed 34 nets, and its first two
# passes took 45 minutes each at 43 GB. Every other routed net is therefore held as a special
# net for the route, with its wire copied shape by shape into a special wire, which the
# router keeps as a fixed obstacle and never rips up (run r17: the same round routed in
# about 11 minutes at 15 GB). Nets without a wire are routed too. ARGS go to detailed_route.
proc wire_path_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# The router writes back every net's wire that is not FIXED, so a held net's own wire is
# detached from it meanwhile and attached again afterwards, exactly as it was.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_path_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape -> layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    $wire detach
    $net setSpecial
    return [list $wire $swire]
}

# The router reads the guides of special nets too, and stops (DRT-0218) where they reach no
# pin of a routed net, so a held net's guides are put aside and made again afterwards, last
# first, since each new guide goes to the front of the net's list.
proc net_guides {net} {
    return [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]
    }]
}
proc restore_net_guides {net guides} {
    foreach guide [lreverse $guides] {
        lassign $guide layer via_layer box congested jumper connected
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $connected
    }
}

# The access points that the last route left in the database are cleared, so that pin access
# starts afresh. The router skips the pins of special nets, and with the old entries kept it
# wrote back through stale ones and crashed (SIGSEGV in dbITerm::setAccessPoint). The held
# nets' pins are then left without a preferred access point until the next full pin access.
proc clear_pin_access {} {
    set block [ord::get_db_block]
    set last_index -1
    set masters {}
    foreach inst [$block getInsts] {
        set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        for {set index 0} {$index <= $last_index} {incr index} {
            $master clearPinAccess $index
        }
    }
}

# Returns the names of the nets routed: the given ones and those without a wire.
proc route_changed_nets {nets args} {
    set block [ord::get_db_block]
    set routed {}
    foreach net $nets { dict set routed [$net getName] 1 }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        if {[$net getWire] eq "NULL"} {
            if {[$net getSigType] ni {POWER GROUND}} { dict set routed [$net getName] 1 }
            continue
        }
        set guides [net_guides $net]
        $net clearGuides
        lappend held $net {*}[hold_net $net] $guides
    }
    utl::report "ECO routing: [dict size $routed] nets routed, [expr {[llength $held] / 4}] held as special nets"
    # With -no_pin_access the router takes the access points in the database as they stand.
    if {"-no_pin_access" ni $args} { clear_pin_access }
    set failed [catch {detailed_route {*}$args} message]
    foreach {net wire swire guides} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        restore_net_guides $net $guides
    }
    if {$failed} { error $message }
    return [dict keys $routed]
}

# Lists of names, one a line, for the region check of flow/eco_drc.tcl
proc read_text_file {path} {
    if {![file exists $path]} { utl::error FLW 946 "$path is missing" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}
proc read_name_list {path} {
    return [lsearch -all -inline -not [split [read_text_file $path] \n] {}]
}
proc write_name_list {path names} {
    set stream [open $path w]
    foreach name $names { puts $stream $name }
    close $stream
}
# Nets that the round routed (pass 1), and in each later pass those with the held nets that
# the last region check's new markers named (routed again by flow/eco_drc_repair.tcl, or for
# the respin by flow/respin.py)
proc routed_nets_file {pass} {
    set name [expr {$pass == 1 ? "routed_nets" : "drc_routed_nets$pass"}]
    return $::env(REPORTS_DIR)/$::env(ECO_STEM)_$name.txt
}
