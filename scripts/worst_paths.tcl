# Worst setup paths of a placed database, grouped by the units at both ends
#
# openroad -exit scripts/worst_paths.tcl with ODB, LIB_FILES and optionally COUNT in the environment.

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] .. flow setup.tcl]
estimate_parasitics -placement

set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 2000}]
report_worst_slack -max
report_tns

# Endpoint summary by unit pair
proc unit_of {name} {
    if {[regexp {^(u_[a-z]+)} $name unit]} { return $unit }
    return port
}
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0]
array set worst {}
array set endpoints {}
foreach path $paths {
    set start [unit_of [get_full_name [get_property $path startpoint]]]
    set end [unit_of [get_full_name [get_property $path endpoint]]]
    set key "$start -> $end"
    set slack [get_property $path slack]
    incr endpoints($key)
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
foreach key [lsort [array names worst]] {
    puts [format "%-26s %6d endpoints  worst %8.1f ps  %s -> %s" $key $endpoints($key) [lindex $worst($key) 0] [lindex $worst($key) 1] [lindex $worst($key) 2]]
}

# Full path of the worst endpoint of each pair
foreach key [lsort [array names worst]] {
    puts "\n### $key"
    report_checks -path_delay max -to [get_pins [lindex $worst($key) 2]] -format full -digits 1 -fields {fanout}
}
