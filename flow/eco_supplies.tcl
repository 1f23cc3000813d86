# Routed database with its supplies connected, as ORFS's 6_1_fill.odb (make eco ECO_SCRIPT=...)
# The fill step places filler cells after the last global_connect, so their supply pins are
# open until this runs. Used while the timing ECO's detailed route does not converge.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] unique_names.tcl]
connect_supplies
rename_clashing_nets
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
