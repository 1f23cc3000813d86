# After global placement (ORFS POST_GLOBAL_PLACE_TCL): spare groups, then scan chains

set flow_dir [file dirname [info script]]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# Port buffers, timing repair, spares and lockup latches need their supplies.
connect_supplies
