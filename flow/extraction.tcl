# Via resistance for extraction (ECO and respin trial)

# The platform's setRC.tcl gives each cut layer's resistance in kilohms, and set_layer_rc
# stores that figure where the extractor reads ohms, so routed vias would extract at almost
# nothing (0.0172 ohm a V1 cut). The cut layers get the platform's figures in ohms instead.
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
    set set 0
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            utl::error FLW 971 "setRC.tcl names the cut layer $name, which the technology lacks"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr set
    }
    close $stream
    if {$set == 0} {
        utl::error FLW 972 "No via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    utl::report "Cut resistance from setRC.tcl on $set via layers, in ohms"
}
