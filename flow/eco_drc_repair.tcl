# Further route of an ECO round (make eco), after its region check found new markers
# flow/eco_drc.tcl names the held nets that touch a new marker. Their wires and those of the
# nets that the last pass routed are destroyed, and all of them are routed again on
# ECO_OUTPUT with every other net held, as in the round. The held nets moved here are listed in the log and in the
# check's report, since the round had not changed them.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [info script]]
source [file join $flow_dir eco_steps.tcl]
eco_require_env {ECO_INPUT ECO_OUTPUT ECO_STEM ECO_DRC_PASS}
set pass $::env(ECO_DRC_PASS)
if {![string is integer -strict $pass] || $pass < 2} {
    utl::error FLW 949 "ECO_DRC_PASS must be 2 or more for a repair route"
}
load_design $::env(ECO_OUTPUT) [file rootname $::env(ECO_OUTPUT)].sdc
source [file join $flow_dir unique_names.tcl]
source [file join $flow_dir extraction.tcl]
rename_clashing_nets
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round_nets [lmap name [read_name_list [routed_nets_file 1]] { renamed_net_name $name }]
set names [lmap name [read_name_list [routed_nets_file $pass]] { renamed_net_name $name }]
set extra [lrange $names [llength $round_nets] end]
if {[lrange $names 0 [expr {[llength $round_nets] - 1}]] ne $round_nets} {
    utl::error FLW 947 "[routed_nets_file $pass] does not begin with the round's routed nets"
}
utl::report "ECO route $pass: [llength $round_nets] nets of the round and [llength $extra] held nets named by new markers: [join $extra { }]"
set file [open $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc_check.rpt a]
puts $file "Route $pass: held nets routed again beyond the round's [llength $round_nets]: [join $extra { }]"
close $file

remove_fillers
global_route -start_incremental
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 948 "$name is not in $::env(ECO_OUTPUT)" }
    dict set nets $name $net
}
route_changed_and_write $nets $pass
