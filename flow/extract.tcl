# Extraction of a routed database into a SPEF, in a process of its own (ECO and respin trial)

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] unique_names.tcl]
read_db $::env(EXTRACT_DATABASE)
set_cut_resistance
# A net named like an instance loses its parasitics when the SPEF is read back (STA-1652:
# its nodes read as that instance's pins), so such nets are renamed first, as the ECO does.
rename_clashing_nets

# A database without signal wires (the clock tree stage) has nothing to extract.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    utl::report "No routed signal wires in $::env(EXTRACT_DATABASE): nothing extracted"
    exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
