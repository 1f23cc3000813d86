# Stand-alone load of one hand-off SDC view, with its corner's Liberty and the netlist
#
# Run as: sta -no_init -no_splash -exit scripts/check_sdc_view.tcl, with SDC (the view), NETLIST
# and LIB_FILES in the environment. It fails on an error, on any warning while the view is read
# (an unmatched object among them), on an unknown command, a source, a read of the environment
# or a view without clocks.

foreach name {SDC NETLIST LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDC VIEW FAIL: $name is not set"
        exit 1
    }
}
set view $::env(SDC)
foreach path [list $view $::env(NETLIST) {*}$::env(LIB_FILES)] {
    if {![file readable $path]} {
        puts "SDC VIEW FAIL: $path is missing"
        exit 1
    }
}

# The kit's Liberty gives timing groups on output pins (STA-1212), which has no bearing here.
suppress_msg 1212
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
if {![link_design rustaq_rc]} {
    puts "SDC VIEW FAIL: the netlist does not link"
    exit 1
}

# Nothing outside the view
# The sign-off library is installed on this machine, so a source of it would load here and
# nowhere else. Every source is therefore refused.
rename source {}
proc source {args} {
    error "source $args: the view must not read another file"
}
set problems {}
set stream [open $view]
set text [read $stream]
close $stream
foreach line [regexp -all -inline -line {^.*env\(.*$} $text] {
    lappend problems "reads the environment: [string trim $line]"
}

sta::redirect_string_begin
set failed [catch {read_sdc $view} message]
set report [sta::redirect_string_end]
if {$failed} {
    lappend problems $message
}
foreach line [split $report "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend problems $line
    }
}
if {!$failed && [llength [all_clocks]] == 0} {
    lappend problems "no clock"
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "SDC VIEW FAIL: [file tail $view]"
    exit 1
}
puts "SDC VIEW PASS: [file tail $view], clocks [lmap clock [all_clocks] {get_name $clock}]"
