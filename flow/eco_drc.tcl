# Region DRC of an ECO round's routed nets against its input (make eco)
# The router of route_changed_nets does not check corner spacing against the nets that it
# holds (run r17), and a check in the routing session still sees them held, so each database
# is checked here in a process of its own.

source [file join [file dirname [info script]] eco_steps.tcl]
eco_require_env {ECO_INPUT ECO_OUTPUT ECO_STEM ECO_DRC_SIDE ECO_DRC_PASS ECO_DRC_PASSES}
set side $::env(ECO_DRC_SIDE)
set pass $::env(ECO_DRC_PASS)
set last_pass $::env(ECO_DRC_PASSES)
if {$side ni {after before} || ![string is integer -strict $last_pass] || $last_pass < 1
    || ![string is integer -strict $pass] || $pass < 1 || $pass > $last_pass} {
    utl::error FLW 950 "ECO_DRC_SIDE must be after or before, and ECO_DRC_PASS from 1 to ECO_DRC_PASSES"
}
# The output side checks ECO_OUTPUT and the input side ECO_INPUT, then compares. New markers
# name the nets for the next route by flow/eco_drc_repair.tcl (for the respin, by flow/respin.py);
# the last pass must find none.
set stem $::env(REPORTS_DIR)/$::env(ECO_STEM)
set database [expr {$side eq "after" ? $::env(ECO_OUTPUT) : $::env(ECO_INPUT)}]
read_db $::env(RESULTS_DIR)/$database
source [file join [file dirname [info script]] unique_names.tcl]
rename_clashing_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounding box of a net's wire, widened by a margin, or "" for a net without one
proc net_wire_box {net margin} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set xs {}
    set ys {}
    foreach shape [wire_path_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lappend xs [lindex $shape 2]
            lappend ys [lindex $shape 3]
        } else {
            lappend xs [lindex $shape 2] [lindex $shape 4]
            lappend ys [lindex $shape 3] [lindex $shape 5]
        }
    }
    if {$xs eq ""} { return "" }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Signal nets of a marker's sources in this database: a net itself, or the net of a pin
proc marker_signal_nets {sources} {
    set block [ord::get_db_block]
    set nets {}
    foreach source $sources {
        lassign [split_source $source] kind name
        set net NULL
        switch $kind {
            net { set net [$block findNet $name] }
            iterm {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            bterm {
                set bterm [$block findBTerm $name]
                if {$bterm ne "NULL"} { set net [$bterm getNet] }
            }
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend nets [$net getName]
    }
    return [lsort -unique $nets]
}
proc split_source {source} {
    set colon [string first : $source]
    return [list [string range $source 0 [expr {$colon - 1}]] [string range $source [expr {$colon + 1}] end]]
}

# Markers of one check_drc report, each as {type layer box sources nets}
# Every line must be one that check_drc writes. Anything else stops the stage, since a marker
# read wrongly could hide a new one.
proc read_drc_markers {report} {
    set markers {}
    set kind ""
    set sources ""
    set number 0
    foreach line [split [read_text_file $report] \n] {
        incr number
        if {$line eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> name]} {
            if {$kind ne ""} { utl::error FLW 955 "$report:$number: marker without a box" }
            set kind [string trim $name]
            set sources ""
        } elseif {$kind ne "" && $sources eq "" && [regexp {^\tsrcs:(.*)$} $line -> text]} {
            set sources [lsort [regexp -all -inline {\S+} $text]]
            foreach source $sources {
                if {![regexp {^(net|inst|iterm|bterm|obstruction):} $source]} {
                    utl::error FLW 956 "$report:$number: unknown marker source '$source'"
                }
            }
            if {$sources eq ""} { set sources [list none:] }
        } elseif {$kind ne "" && [regexp {^\tcomment: } $line]} {
            continue
        } elseif {$kind ne "" && [regexp {^\tbbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer (\S+)$} \
            $line -> x1 y1 x2 y2 layer]} {
            if {$sources eq ""} { utl::error FLW 957 "$report:$number: marker without sources" }
            lappend markers [list $kind $layer "($x1, $y1) - ($x2, $y2)" $sources [marker_signal_nets $sources]]
            set kind ""
        } else {
            utl::error FLW 958 "$report:$number: unparsed line '$line'"
        }
    }
    if {$kind ne ""} { utl::error FLW 955 "$report: last marker without a box" }
    return $markers
}

# Fillers out, as in the route, and no guides
# check_drc reads every net's guides again for each box when they are there. It needs them
# only for the gcell grid, which the database keeps.
remove_fillers
foreach net [$block getNets] { $net clearGuides }

# Boxes around the routed nets, 2 um margin
# The output side makes them from the nets' wires and the input side reads them, so both
# databases are checked in exactly the same boxes.
# The round writes its list before it renames nets that share a buffer's name.
set routed [lmap name [read_name_list [routed_nets_file $pass]] { renamed_net_name $name }]
set boxes_file ${stem}_drc_boxes$pass.txt
if {$side eq "after"} {
    set margin [expr {2 * $dbu}]
    set boxes {}
    foreach name $routed {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 951 "routed net $name is not in $database" }
        set box [net_wire_box $net $margin]
        if {$box ne ""} { dict set boxes $box 1 }
    }
    set boxes [dict keys $boxes]
    write_name_list $boxes_file $boxes
} else {
    set boxes [read_name_list $boxes_file]
}
utl::report "ECO region check, pass $pass, $side: $database, [llength $routed] routed nets, [llength $boxes] boxes"

# One report a box
# The input side keeps its reports between the passes (the Makefile clears them at the start
# of the stage), so pass 2 checks only the boxes that pass 1 did not.
set folder ${stem}_drc_regions/$side[expr {$side eq "after" ? $pass : ""}]
file mkdir $folder
set markers {}
foreach box $boxes {
    set report $folder/[join $box _].rpt
    if {![file exists $report]} {
        set start [clock seconds]
        file delete $report.new
        drt::check_drc -box $box -output_file $report.new
        if {![file exists $report.new]} { utl::error FLW 952 "check_drc wrote no report for box $box" }
        file rename -force $report.new $report
        utl::report "ECO region check: box $box, [expr {[clock seconds] - $start}] s"
    }
    foreach marker [read_drc_markers $report] {
        dict set markers [lrange $marker 0 3] [lindex $marker 4]
    }
}

# Markers of the output that a box centered on them confirms
# check_drc also reports markers that depend on where its box lies. In r24's round 2, M2
# spacing and end-of-line markers of single nets along y = 3.96 um came back with the region's
# box in every pass and were not there in a 4 um box centered on them, while every corner
# marker of the same pass was. So each marker of the output side is checked again in such a
# box, and only one that comes back there counts.
if {$side eq "after"} {
    set half [expr {2 * $dbu}]
    set confirmed {}
    set box_only {}
    foreach {marker nets} $markers {
        if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} [lindex $marker 2] -> x1 y1 x2 y2]} {
            utl::error FLW 959 "unparsed marker box '[lindex $marker 2]'"
        }
        set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
        set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
        set report $folder/centered.rpt
        file delete $report
        drt::check_drc -box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] -output_file $report
        if {![file exists $report]} { utl::error FLW 952 "check_drc wrote no report for the box around $marker" }
        set found 0
        foreach again [read_drc_markers $report] {
            if {[lrange $again 0 3] eq $marker} { set found 1 }
        }
        if {$found} {
            dict set confirmed $marker $nets
        } else {
            lappend box_only $marker
        }
    }
    utl::report "ECO region check, pass $pass, after: [llength $box_only] of [dict size $markers] markers not confirmed in a box centered on them"
    foreach marker $box_only {
        utl::report "ECO region check, pass $pass, left out: [string map {\{ "" \} ""} $marker]"
    }
    set markers $confirmed
}
write_name_list ${stem}_drc_${side}$pass.txt [lmap {marker nets} $markers { list {*}$marker $nets }]
utl::report "ECO region check, pass $pass, $side: [dict size $markers] markers in the boxes"
if {$side eq "after"} { exit }

# New markers and the nets they touch
# The nets come from the output side, since a new marker's pins may be on nets that the
# input does not have.
set after_markers {}
foreach marker [read_name_list ${stem}_drc_after$pass.txt] {
    dict set after_markers [lrange $marker 0 3] [lindex $marker 4]
}
set new {}
foreach key [dict keys $after_markers] {
    if {![dict exists $markers $key]} { lappend new $key }
}
set gone {}
foreach key [dict keys $markers] {
    if {![dict exists $after_markers $key]} { lappend gone $key }
}
set lines [list "Pass $pass: $::env(ECO_OUTPUT) against $database, [llength $routed] routed nets in [llength $boxes] boxes (2 um margin)" \
    "Pass $pass: markers before [dict size $markers], after [dict size $after_markers], new [llength $new], gone [llength $gone]"]
set routed_set {}
foreach name $routed { dict set routed_set $name 1 }
set named {}
set unresolved 0
foreach key $new {
    lassign $key kind layer box sources
    set nets [dict get $after_markers $key]
    lappend lines "Pass $pass: new $kind on $layer at $box, sources $sources, nets [expr {$nets eq "" ? "none" : $nets}]"
    if {$nets eq ""} { incr unresolved }
    foreach name $nets {
        if {![dict exists $routed_set $name]} { dict set named $name 1 }
    }
}
set named [dict keys $named]
if {[llength $new] > 0 && $pass < $last_pass} {
    lappend lines "Pass $pass: held nets that new markers name: [expr {$named eq "" ? "none" : $named}]"
}
set stream [open ${stem}_drc_check.rpt [expr {$pass == 1 ? "w" : "a"}]]
# The logger reads braces as format fields, and escaped net names come braced.
foreach line $lines {
    utl::report [string map {\{ "" \} ""} $line]
    puts $stream $line
}
close $stream

if {$unresolved > 0} {
    utl::error FLW 953 "$unresolved new markers touch no signal net, so no route can clear them"
}
write_name_list ${stem}_drc_new$pass.txt [lmap key $new { lrange $key 0 2 }]
if {[llength $new] > 0 && $pass == $last_pass} {
    utl::error FLW 954 "[llength $new] new markers remain after route $pass, the last"
}
if {[llength $new] > 0} {
    write_name_list [routed_nets_file [expr {$pass + 1}]] [concat $routed $named]
}
