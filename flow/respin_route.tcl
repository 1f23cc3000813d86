# Route of the respin's changed nets and of the held nets that the region check named
# (flow/respin.py, after flow/respin.tcl)

# Access points as flow/respin.py kept and made them
# A pin may have several points, the first of which it prefers.
set access_requests {}
set stream [open $::env(RESULTS_DIR)/respin_access.txt]
while {[gets $stream line] >= 0} {
    # Split, not read as a list, since instance names carry backslashes.
    lassign [split $line " "] inst_name pin layer x y via accesses kind
    lappend access_requests [list [[$block findInst $inst_name] findITerm $pin] $layer $x $y $via $accesses]
}
close $stream
set access_points {}
set preferred {}
foreach request $access_requests {
    lassign $request iterm layer x y via accesses
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set points [$iterm getPrefAccessPoints]
    set index [[$iterm getInst] getPinAccessIdx]
    if {![dict exists $preferred $iterm] && ([llength $points] != 1 || [[lindex $points 0] getPoint] ne [list $x $y]
        || [[[lindex $points 0] getLayer] getName] ne $layer || $index == [dict get $saved_access [$iterm getInst]])} {
        utl::error FLW 994 "$name: access point not made as requested ($layer $x $y)"
    }
    dict set preferred $iterm 1
    lassign [[$iterm getInst] getLocation] ox oy
    if {$layer eq "M1"} {
        dict set access_points [list [expr {$ox + $x}] [expr {$oy + $y}]] $name
    }
}

# Detailed route of the changed nets alone, on those access points only
if {[info procs route_changed_nets] eq ""} {
    utl::error FLW 988 "flow/eco_steps.tcl has no route_changed_nets, so the changed nets can't be routed alone"
}
set drc_file $::env(REPORTS_DIR)/respin_drc[expr {$pass == 1 ? "" : $pass}].rpt
file delete $drc_file

# Under openroad -python the router works on one thread unless the count is set once the
# database is loaded (run r23), whatever -threads said.
set_thread_count $::env(NUM_CORES)

# The route stops after a few passes, since a violation that the fixed access points leave can't
# be repaired by more of them.
set routed [route_changed_nets $changed -output_drc $drc_file -verbose 1 -no_pin_access \
    -droute_end_iter 6 -drc_report_iter_step 1]
write_name_list [routed_nets_file $pass] $routed

# The base's access points back on every pin, and the respin's own removed, the pins' further
# candidates too
set respin_indices {}
dict for {iterm points} $saved_prefs {
    dict set respin_indices [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getPinAccessIdx] [[$iterm getInst] getMaster]
    $iterm clearPrefAccessPoints
    foreach point $points { $iterm setAccessPoint [$point getMPin] $point }
}
dict for {inst index} $saved_access { $inst setPinAccessIdx $index }
dict for {name indices} $respin_indices {
    dict for {index master} $indices { $master clearPinAccess $index }
}

set violations 0
if {[file exists $drc_file]} {
    set stream [open $drc_file]
    set violations [regexp -all {violation type} [read $stream]]
    close $stream
}
utl::report "Routing violations after the change: $violations"
if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/respin_rejected.odb
    utl::error FLW 992 "The route of the changed nets left $violations violations ($drc_file)"
}

# Every V1 via of the changed nets on its pin's access point
set at_access 0
set elsewhere {}
set vias_on_points {}
foreach net $changed {
    foreach via [lindex [first_metal $net [pin_metal $changed]] 1] {
        lassign $via x y name
        if {[dict exists $access_points [list $x $y]] && $name eq [$pin_via getName]} {
            incr at_access
            dict incr vias_on_points [list $x $y]
        } else {
            lappend elsewhere [format "%s %s at (%.3f, %.3f)" [$net getName] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
set kept [llength [lmap {iterm via} $base_vias {
    lassign $via x y
    if {![dict exists $vias_on_points [list $x $y]]} continue
    set x
}]]
foreach via $elsewhere { utl::report "V1 via off its access point: $via" }
utl::report "V1 vias of the changed nets after the route: [expr {$at_access + [llength $elsewhere]}], $at_access on their access point ([dict size $access_points] points), [llength $elsewhere] elsewhere; $kept of the [dict size $base_vias] base vias in place"

# Only V1 and above may change: no M1 wire, and the vias that add M1 of their own are the same
# as before, in the same places.
lassign [report_first_metal "After the route" $changed] vias_after outside_after
set metal_after [design_first_metal]
set wires_removed [llength [lmap shape $metal_before { if {$shape in $metal_after} continue; set shape }]]
set wires_added [llength [lmap shape $metal_after { if {$shape in $metal_before} continue; set shape }]]
set vias_removed [lmap via $outside_before { if {$via in $outside_after} continue; set via }]
set vias_added [lmap via $outside_after { if {$via in $outside_before} continue; set via }]
foreach via $vias_removed {
    utl::report [format "V1 enclosure past its pin removed: %s at (%.3f, %.3f)" [lindex $via 2] [expr {[lindex $via 0] / double($dbu)}] [expr {[lindex $via 1] / double($dbu)}]]
}
foreach via $vias_added {
    utl::report [format "V1 enclosure past its pin added: %s at (%.3f, %.3f)" [lindex $via 2] [expr {[lindex $via 0] / double($dbu)}] [expr {[lindex $via 1] / double($dbu)}]]
}
utl::report "V1 vias on the changed nets: $vias_before before and $vias_after after; with M1 past their pin [llength $outside_before] before and [llength $outside_after] after, [llength $vias_removed] of them removed and [llength $vias_added] added"
utl::report "M1 wire shapes of the design: [llength $metal_before] before, [llength $metal_after] after; $wires_removed removed, $wires_added added"
if {[llength $vias_removed] + [llength $vias_added] + $wires_removed + $wires_added > 0} {
    write_db $::env(RESULTS_DIR)/respin_rejected.odb
    utl::error FLW 989 "The route changed M1 (database kept as respin_rejected.odb)"
}

check_cells "After the route"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Figures after the change on a new extraction
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/respin_after.spef
read_extracted $::env(RESULTS_DIR)/respin_after.spef
change_figures ""
