# Rustaq-RC floorplan: macros, keep-outs and pins (ORFS FOOTPRINT_TCL, run after the core is sized)

# ORFS sources this file inside a procedure, and the procedures below read the core grid.
global core_x0 core_y0 site_width row_height m4_pitch dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
utl::report "Core $core_width x $core_height um at ($core_x0, $core_y0)"

# Macro roles
# Each role is found by its master and by a pattern on the instance name, and must match
# exactly its count.
set macro_roles {
    input_buffer  fakeregfile_64x64 2 {*u_input*u_buffer_*}
    decision_fifo fakeregfile_64x64 1 {*u_output*u_decision_fifo*}
    hash_row      fakeram_256x64    2 {*u_hasher*u_hash_side*}
    activity_row  fakeram_256x64    2 {*u_hasher*u_activity_side*}
    row_stats     fakeram_256x64    2 {*u_rate*u_stats_bank*}
}
set found_macros 0
foreach {role master count pattern} $macro_roles {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != $count} {
        utl::error FLW 901 "Macro role $role: $count instances of $master named $pattern expected, [llength $matches] found"
    }
    set macros($role) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matches]
    incr found_macros $count
}
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$all_macros != $found_macros} {
    utl::error FLW 902 "$all_macros macros in the netlist, $found_macros with a role"
}

set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]

# Routing channel on a macro's pin side: 150 sites, about 8 um, for 139 pins on M4 with their
# wrapper registers and hold buffers.
set channel [expr {150 * $site_width}]

# Macro x snaps to the placement sites. Macro y snaps to the 48 nm M4 track pitch, so that
# every M4 pin of an R0 or MY macro lies on a track.
set m4_pitch 0.048
proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}
proc snap_y {y} {
    global m4_pitch
    return [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
}

proc place_fixed {inst x y orientation} {
    global dbu
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::report "[$inst getName]: ($x, $y) $orientation"
}

# Hash and activity rows, south edge, west half
# Each pair stands back to back, pins outward, with a channel on each pin side.
if {abs($core_y0 / $m4_pitch - round($core_y0 / $m4_pitch)) > 1e-6} {
    utl::error FLW 905 "Core edge y = $core_y0 is off the M4 tracks, so macros flush with it would be too"
}
set pair_width [expr {2 * $ram_width}]
set hash_x [snap_x [expr {$core_x0 + $channel}]]
set activity_x [snap_x [expr {$hash_x + $pair_width + 2 * $channel}]]
set rows_east [expr {$activity_x + $pair_width + $channel}]
if {$rows_east > $core_x0 + 0.55 * $core_width} {
    utl::error FLW 903 "Hash and activity rows reach x = $rows_east, past the west half"
}
place_fixed [lindex $macros(hash_row) 0] $hash_x $core_y0 R0
place_fixed [lindex $macros(hash_row) 1] [expr {$hash_x + $ram_width}] $core_y0 MY
place_fixed [lindex $macros(activity_row) 0] $activity_x $core_y0 R0
place_fixed [lindex $macros(activity_row) 1] [expr {$activity_x + $ram_width}] $core_y0 MY

# Input buffers, west edge, pins facing east
# They sit above the hash rows' channel and as close to the middle as that allows.
set buffer_stack [expr {2 * $regfile_height}]
set buffer_y [snap_y [expr {max($core_y0 + $ram_height + $channel, $core_y0 + ($core_height - $buffer_stack) / 2)}]]
if {$buffer_y + $buffer_stack > $core_y1 - $channel} {
    utl::error FLW 904 "The input buffers do not fit on the west edge"
}
place_fixed [lindex $macros(input_buffer) 0] $core_x0 $buffer_y MY
place_fixed [lindex $macros(input_buffer) 1] $core_x0 [snap_y [expr {$buffer_y + $regfile_height}]] MY

# Row statistics, south edge, east band, back to back with the east channel
set stats_x [snap_x [expr {$core_x1 - $channel - $pair_width}]]
place_fixed [lindex $macros(row_stats) 0] $stats_x $core_y0 R0
place_fixed [lindex $macros(row_stats) 1] [expr {$stats_x + $ram_width}] $core_y0 MY

# Decision FIFO, east edge, pins facing west
set fifo_y [snap_y [expr {max($core_y0 + $ram_height + $channel, $core_y0 + ($core_height - $regfile_height) / 2)}]]
set fifo [lindex $macros(decision_fifo) 0]
place_fixed $fifo [expr {$core_x1 - $regfile_width}] $fifo_y R0

# Keep-outs
# Rows are cut 1 um around every macro (MACRO_ROWS_HALO_X and _Y). The pin-side channels are
# held to half density, so that the wrapper registers and hold buffers stay near the pins
# and leave room for the wires.
set channels [list \
    [list [expr {$hash_x - $channel}] $core_y0 $hash_x [expr {$core_y0 + $ram_height}]] \
    [list [expr {$hash_x + $pair_width}] $core_y0 $activity_x [expr {$core_y0 + $ram_height}]] \
    [list [expr {$activity_x + $pair_width}] $core_y0 $rows_east [expr {$core_y0 + $ram_height}]] \
    [list [expr {$stats_x - $channel}] $core_y0 $stats_x [expr {$core_y0 + $ram_height}]] \
    [list [expr {$stats_x + $pair_width}] $core_y0 $core_x1 [expr {$core_y0 + $ram_height}]]]
foreach box $channels {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [snap_x $x0] [snap_y $y0] [snap_x $x1] [snap_y $y1]] -max_density 50
}

# Transform arrays in the middle of the core, at reduced density
set center_x0 [expr {$core_x0 + 0.35 * $core_width}]
set center_x1 [expr {$core_x0 + 0.65 * $core_width}]
set center_y0 [expr {$core_y0 + $ram_height + $channel}]
set center_y1 [expr {$core_y1 - $channel}]
create_blockage -region [list [snap_x $center_x0] [snap_y $center_y0] [snap_x $center_x1] [snap_y $center_y1]] -max_density 50

# Pins
# Buses keep their bit order along each edge. Horizontal edges take M5 and vertical edges M4.
proc port_names {buses} {
    set block [ord::get_db_block]
    set names {}
    foreach bus $buses {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $bus || [string first "$bus\[" $name] == 0} { lappend bits $name }
        }
        if {$bits eq {}} {
            utl::error FLW 906 "No port $bus"
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}
proc pin_region {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# West edge: pixels beside the input buffers, previous rows beside the hash and activity rows
set_io_pin_constraint -region [pin_region left [expr {$buffer_y - $channel}] [expr {$buffer_y + $buffer_stack + $channel}]] \
    -group -order -pin_names [port_names {pix_valid pix_ready pix_data}]
set_io_pin_constraint -region [pin_region left [expr {$die_y0 + 2}] [expr {$core_y0 + $ram_height}]] \
    -group -order -pin_names [port_names {prev_valid prev_ready prev_data}]

# East edge: write-back above the decision FIFO, decisions beside it, bits feedback beside
# the row statistics
set fifo_top [expr {$fifo_y + $regfile_height}]
set_io_pin_constraint -region [pin_region right [expr {$fifo_top + $channel}] [expr {$die_y1 - 2}]] \
    -group -order -pin_names [port_names {wb_valid wb_ready wb_data}]
set_io_pin_constraint -region [pin_region right $fifo_y $fifo_top] \
    -group -order -pin_names [port_names {dec_valid dec_ready dec_data}]
set_io_pin_constraint -region [pin_region right [expr {$die_y0 + 2}] [expr {$core_y0 + $ram_height}]] \
    -group -order -pin_names [port_names {bits_valid bits_data}]

# North edge: clocks and resets in the middle, the ring east of them, test pins west
set middle [expr {($die_x0 + $die_x1) / 2}]
set_io_pin_constraint -region [pin_region top [expr {$middle - 3}] [expr {$middle + 3}]] \
    -group -order -pin_names {rst_n clk ring_clk ring_rst_n}
set_io_pin_constraint -region [pin_region top [expr {$middle + 6}] [expr {$middle + 0.3 * $core_width}]] \
    -group -order -pin_names [port_names {ring_in_valid ring_in_data ring_out_valid ring_out_data}]
# Each chain's input and output sit side by side.
set test_pins [port_names {test_mode scan_en}]
foreach scan_in [port_names scan_in] scan_out [port_names scan_out] {
    lappend test_pins $scan_in $scan_out
}
set_io_pin_constraint -region [pin_region top [expr {$middle - 0.3 * $core_width}] [expr {$middle - 6}]] \
    -group -order -pin_names $test_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
