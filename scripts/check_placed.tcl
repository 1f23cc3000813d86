# Placed-design checks: one mode's constraints, macros and supplies
#
# Run as: openroad -exit scripts/check_placed.tcl, with ODB (the placed database), MODE (func
# or shift) and LIB_FILES (the flow's Liberty list) in the environment, and PHYSICAL=0 to
# leave out the mode-independent checks. It fails on an SDC name that matches nothing, an
# endpoint that no constraint reaches, an illegal macro placement or a supply pin off its net.

set failures {}
set passes 0
proc check {condition text} {
    global failures passes
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
        puts "ok    $text"
    } else {
        lappend failures $text
        puts "FAIL  $text"
    }
}

foreach name {ODB MODE LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set sdc [file join [file dirname [info script]] .. constraints $::env(MODE).sdc]
foreach path [list $::env(ODB) $sdc {*}$::env(LIB_FILES)] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Every pattern of every object query in the SDC must find something, unless it says -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [format {
        set found [::sdc_%1$s {*}$args]
        if {"-quiet" in $args} { return $found }
        if {"-of_objects" in $args || "-filter" in $args || [llength $args] == 0} {
            if {$found eq ""} { lappend ::unmatched "%1$s $args" }
            return $found
        }
        foreach pattern [lindex $args end] {
            if {[::sdc_%1$s -quiet {*}[lrange $args 0 end-1] $pattern] eq ""} {
                lappend ::unmatched "%1$s $pattern"
            }
        }
        return $found
    } $command]
}
read_sdc $sdc
check {[llength $unmatched] == 0} "every SDC query matches ([join $unmatched {; }])"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift mode. For the count, test_mode is freed again.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [::sdc_get_ports test_mode]
}

# An endpoint that check_setup lists is still constrained when an exception bounds it, as a
# set_max_delay does for the asynchronous and scan ports.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set object [sta::find_pin $name]
    if {$object eq "NULL"} { set object [::sdc_get_ports -quiet $name] }
    if {$object eq "" || [get_property $object slack_max] eq "INF"} {
        lappend unconstrained $name
    }
}
check {[llength $unconstrained] == 0} "no unconstrained endpoint ([llength $unconstrained]: [lrange $unconstrained 0 4])"

if {[info exists ::env(PHYSICAL)] && !$::env(PHYSICAL)} {
    puts "$passes passed, [llength $failures] failed"
    exit [expr {[llength $failures] > 0}]
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == 9} "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
    check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "$name lies inside the core"
    lassign [$inst getLocation] x y
    check {$x % $grid == 0 && $y % $grid == 0} "$name is on the manufacturing grid"
    check {[$inst getOrient] in {R0 MX MY R180}} "$name is upright ([$inst getOrient])"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || \
                         [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        check $apart "$name clear of [$other getName]"
    }
}
# Supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check {[llength $floating] == 0} "every supply pin on its net ([llength $floating]: [lrange $floating 0 4])"
# Before legalization the cells are off the rows, so only the grid itself can be judged.
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}
foreach net {VDD VSS} {
    if {$legal} {
        check {[catch {check_power_grid -net $net}] == 0} "$net grid in one piece and reaching every supply pin"
    } else {
        check {[catch {check_power_grid -net $net -floorplanning}] == 0} "$net grid in one piece (cells not legalized yet)"
    }
}

puts "$passes passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
