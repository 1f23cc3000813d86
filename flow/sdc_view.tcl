# Stand-alone SDC view of one mode at one corner (make views), one session each

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set source_sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]

if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
    set corner_name SS
} else {
    set libraries $::env(FAST_LIB_FILES)
    set corner_name FF
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $view_dir/rustaq_rc_$corner.spef
read_spef $spef

# Every loaded net annotated
# The extraction renames nets that share an instance's name inside its own session only, so a
# final database that still holds such names gets a SPEF that misses them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach name [regexp -all -inline -line {^[ \t]+\S.*$} $report] {
    set driver [sta::find_pin [string trim $name]]
    set pins [$driver connected_pin_iterator]
    set connected 0
    while {[$pins has_next]} {
        $pins next
        incr connected
    }
    $pins finish
    if {$connected > 1} {
        lappend unannotated [string trim $name]
    }
}
if {[llength $unannotated] > 0} {
    utl::error FLW 966 "$spef leaves [llength $unannotated] loaded nets unannotated, driven by [lrange $unannotated 0 4] and others"
}

# Mode constraints as sign-off reads them, after the tree
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set stream [open $source_sdc]
set text [read $stream]
close $stream

# Reference registers
# OpenSTA passes no clock through a clock gate whose test enable is held at 1, so under the
# shift mode's case analysis the gated registers drop out of the mean. The tree's delays do not
# depend on case analysis, so it is lifted while at_mean_arrival picks each reference register.
foreach {-> objects} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+(.+)$} $text] {
    unset_case_analysis {*}[subst $objects]
}
set reference_clock {}
set reference {}
foreach {-> variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    dict set reference_clock $variable $clock
    if {[dict exists $reference $clock]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        utl::error FLW 962 "$clock has no propagated arrival at its registers in $mode at $corner_name"
    }
    set pin [lindex $words end]
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    dict set reference $clock pin [get_full_name $pin]
    foreach {side min_max} {late max early min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        dict set reference $clock $side [sta::time_sta_ui [$path arrival]]
    }
}

# Words of a comment block, without the label line that opens it
proc comment_prose {lines} {
    if {[llength $lines] > 1 && ![string match {*.} [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    return [join [lmap line $lines {regsub {^\s*#\s?} $line {}}] " "]
}

proc wrap_comment {prose} {
    set lines {}
    set line "#"
    foreach word [split $prose " "] {
        if {$word eq ""} continue
        if {[string length "$line $word"] > 95} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    if {$line ne "#"} { lappend lines $line }
    return $lines
}

# View text
# Each line of the mode's SDC is copied, with four exceptions. The source of the sign-off
# library is left out. A budget on at_mean_arrival becomes a plain delay on its clock. A block
# that depends on an environment variable keeps its body, and its comment loses the sentences
# that name the variable. Variables give way to the queries that they hold.
set view {}
set comments {}
set query {}
set reference_written 0
set pending ""
foreach line [split [string trimright $text "\n"] "\n"] {
    if {$pending eq "" && [regexp {^\s*#} $line]} {
        lappend comments $line
        if {[llength $view] == 0} {
            lappend view $line "# $corner_name view of the final layout, without the sign-off library (make views)"
            set comments {}
        }
        continue
    }

    if {$pending ne ""} {
        append pending "\n" $line
        if {![info complete $pending]} continue
        set line $pending
        set pending ""
    } elseif {![info complete $line]} {
        set pending $line
        continue
    }

    if {[string trim $line] eq ""} {
        lappend view {*}$comments
        set comments {}
        if {[lindex $view end] ne ""} { lappend view "" }
        continue
    }

    if {[regexp {^\s*source\s} $line]} {
        set comments {}
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
        set comments {}
        if {$reference_written} continue
        set figures [join [lmap clock [dict keys $reference] {
            format "for %s, %s at %.1f ps late and %.1f ps early" $clock [dict get $reference $clock pin] \
                [dict get $reference $clock late] [dict get $reference $clock early]
        }] ", and "]
        lappend view "# Port delays at $corner_name"
        lappend view {*}[wrap_comment "Every input and output delay counts from the edge at the clock\
            port, ahead of the driving cell set above, and holds the clock arrival at one register\
            near the mean of the block's registers in this layout at $corner_name: $figures. A -max\
            delay holds the late arrival and a -min delay the early one, added to an input's budget\
            and taken from an output's. That gives each port the timing that the mode's own\
            constraints give it after the clock tree, with that register as reference pin. The\
            arrivals carry the derates above. They were measured with the case analysis lifted, so\
            that they cover the registers behind the clock gates too, because OpenSTA passes no\
            clock through a clock gate whose test enable is held at 1. The clocks must be\
            propagated through the block's tree."]
        lappend view "set_propagated_clock \[all_clocks\]"
        set reference_written 1
        continue
    }

    if {[regexp {^\s*if\s+\{!\[info exists ::env\((\w+)\)\]\}} $line -> variable]} {
        if {[llength $line] != 3} {
            utl::error FLW 963 "$source_sdc: only a plain if on ::env($variable) can be resolved"
        }
        if {[llength $comments] > 0} {
            set label [lindex $comments 0]
            set kept [lsearch -all -inline -not [regexp -all -inline {\S.*?\.(?=\s|$)} [comment_prose $comments]] "*$variable*"]
            set comments [list {*}[expr {[string match {*.} $label] ? {} : [list $label]}] {*}[wrap_comment [join $kept " "]]]
            lappend view {*}$comments
            set comments {}
        }
        foreach body_line [split [string trim [lindex $line 2] "\n"] "\n"] {
            lappend view [regsub {^    } $body_line {}]
        }
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> variable value]} {
        dict set query $variable $value
        lappend view {*}$comments
        set comments {}
        continue
    }

    foreach variable [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $query]] {
        set line [string map [list "\$$variable" [dict get $query $variable]] $line]
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line \
            -> indent command variable side budget objects]} {
        if {![dict exists $reference_clock $variable]} {
            utl::error FLW 964 "$source_sdc: $variable is no clock reference"
        }
        set clock [dict get $reference_clock $variable]
        set arrival [dict get $reference $clock [expr {$side eq "-max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        set line [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $delay $objects]
    }
    if {[string first "\$" $line] >= 0} {
        utl::error FLW 965 "$source_sdc: no plain form for: $line"
    }
    lappend view {*}$comments $line
    set comments {}
}
lappend view {*}$comments

set view_sdc $view_dir/rustaq_rc_${mode}_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join $view "\n"]
close $stream
utl::report "Wrote $view_sdc"
