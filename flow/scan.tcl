# Test controls and scan flip-flops, before the core is sized (ORFS PRE_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates that synthesis inferred
# Their SE comes tied low. It goes to test_mode like the unit gates', so that test_mode
# turns every clock gate on.
set test_mode [[$block findBTerm test_mode] getNet]
set forced 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} continue
    set driver [[$enable getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        $enable disconnect
        $enable connect $test_mode
        incr forced
    }
}
utl::report "Inferred clock gates put on test_mode: $forced"

# Scan flip-flops
# OpenROAD's scan_replace fails on ASAP7, so the swap is done here in odb. Synthesis maps every
# flip-flop to DFFHQNx*, whose scan twin SDFHx* has the same D, CLK and QN pins. A new
# instance takes the old one's name and nets, so register names survive for equivalence.
# SI stays open until scan_stitch.tcl orders the chains after global placement. Flip-flops
# with an asynchronous reset (the reset synchronizers) have no scan twin and stay out.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    # The RTL leaves scan_en unread, so synthesis gave its port no net.
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No scan flip-flop for $master_name"
    }

    set name [$inst getName]
    $inst rename "${name}.unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
utl::report "Scan flip-flops swapped in: $swapped"
