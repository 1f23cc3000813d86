# Nets that share an instance's name, renamed before the database is written (ECO stages)

# insert_buffer_at gives a new buffer and its output net one name, which a Verilog netlist
# can't hold (the port buffers and the ring_clk delay line of the clock tree stage).
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL"} {
            utl::error FLW 961 "Net $name shares its instance's name, and $new_name is taken"
        }
        $net rename $new_name
        incr renamed
    }
    utl::report "Nets renamed apart from instances of the same name: $renamed"
}

# A net's name as rename_clashing_nets leaves it, for name lists written before the renaming
proc renamed_net_name {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] eq "NULL" && [$block findInst $name] ne "NULL"
        && [$block findNet ${name}_net] ne "NULL"} {
        return ${name}_net
    }
    return $name
}
