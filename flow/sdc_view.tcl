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

# Mode constraints as sign-off reads them
# The flow's switch that frees the test controls is cleared, so that the mode's case analysis
# holds while the clock arrivals are measured. Without ::clock_tree_built the budgets stay on
# the ideal edge here, since the view resolves them itself.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set stream [open $source_sdc]
set text [read $stream]
close $stream

# Mean clock arrival at the registers, in ps, for each clock that the budgets count from
set reference_clock {}
set arrival {}
foreach {-> variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    dict set reference_clock $variable $clock
    dict set arrival $clock [mean_clock_arrival $clock]
    if {[dict get $arrival $clock] <= 0} {
        utl::error FLW 962 "$clock has no propagated arrival at its registers in $mode at $corner_name"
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
        set figures [join [lmap {clock time} $arrival {format "%.1f ps on %s" $time $clock}] " and "]
        lappend view "# Port delays at $corner_name"
        lappend view {*}[wrap_comment "Every input and output delay counts from the edge at the clock\
            port, ahead of the driving cell set above, and holds the mean clock arrival at the\
            block's registers in this layout at $corner_name, which is $figures. An input delay is\
            the budget plus that arrival and an output delay the budget less it, so the clocks must\
            be propagated through the block's tree."]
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
        set time [dict get $arrival $clock]
        set delay [expr {$command eq "set_input_delay" ? $budget + $time : $budget - $time}]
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
