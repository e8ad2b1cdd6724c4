# ============================================================================
# pins.tcl  Top port order, streams north and control west
# ============================================================================

# Outline
set bank          [[ord::get_db] findMaster kmap_bank]
set bank_width    [ord::dbu_to_microns [$bank getWidth]]
set spine_bottom  [ord::dbu_to_microns [$bank getHeight]]
set spine         $::env(KMAP_SPINE_HEIGHT)
set west_strip    $::env(KMAP_WEST_STRIP)
set column_pitch  $::env(KMAP_COLUMN_PITCH)

# Tracks
# The flow sources this file inside a procedure, so the procedures below
# reach these values as globals.
global m5_offset m4_offset track north_pitch west_pitch die_height
global strap_offsets strap_step strap_clearance
set die_height      [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set m5_offset       0.012
set m4_offset       0.012
set track           0.048
set north_pitch     [expr {12 * $track}]
set west_pitch      [expr {20 * $track}]

# M7 strap columns
# Every rail under an M7 strap carries a stack from M2 to M7, and its M5 pad
# (0.492 x 0.054 um) is wide metal that needs 0.072 um to any M5 wire. North
# pins keep their M5 track 0.246 + 0.072 + 0.012 um from a strap centre, so
# a pin and the wire that leaves it never meet a pad. The grid is drawn after
# the pins, so the straps are found as pdn.tcl draws them: pairs 0.672 um
# apart, ten to a column pitch, one pair centred on each partition.
set bank_width      [ord::dbu_to_microns [[[ord::get_db] findMaster kmap_bank] getWidth]]
set strap_step      [expr {$column_pitch / 10}]
set strap_first     [expr {$::env(KMAP_WEST_STRIP) + $bank_width / 2 - 0.336}]
set strap_offsets   [list $strap_first [expr {$strap_first + 0.672}]]
set strap_clearance 0.330

proc port_bits {port} {
    set names {}
    foreach bit [get_ports $port] {
        lappend names [get_full_name $bit]
    }
    return [lsort -dictionary $names]
}

proc lane_bits {lane} {
    set names {}
    foreach field {pair_in_index pair_out_slot pair_offset pair_valid} {
        set bits  [port_bits $field]
        set width [expr {[llength $bits] / 8}]
        lappend names {*}[lrange $bits [expr {$lane * $width}] [expr {$lane * $width + $width - 1}]]
    }
    return $names
}

proc snap {value offset} {
    global track
    return [expr {$offset + $track * round(($value - $offset) / $track)}]
}

proc strap_distance {x} {
    global strap_offsets strap_step
    set nearest 1e9
    foreach offset $strap_offsets {
        set centre  [expr {$offset + $strap_step * round(($x - $offset) / $strap_step)}]
        set nearest [expr {min($nearest, abs($x - $centre))}]
    }
    return $nearest
}

proc clear_of_straps {x} {
    global track strap_clearance
    while {[strap_distance $x] < $strap_clearance - 0.001} {
        set x [expr {$x + $track}]
    }
    return $x
}

proc place_north {names x_start} {
    global north_pitch m5_offset die_height
    set x [snap $x_start $m5_offset]
    foreach name $names {
        set x [clear_of_straps $x]
        place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
            -pin_size {0.024 0.480} -force_to_die_boundary
        set x [expr {$x + $north_pitch}]
    }
    return $x
}

proc place_west {names y_start} {
    global west_pitch m4_offset
    set y [snap $y_start $m4_offset]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list 0 $y] \
            -pin_size {0.480 0.024} -force_to_die_boundary
        set y [expr {$y + $west_pitch}]
    }
    return $y
}

# North edge: pair lanes over their columns
# Lanes 2c and 2c+1 are centred over column c, so each bank's results run
# straight north. Column 3 also takes the coordinate and voxel streams.
for {set column 0} {$column < 3} {incr column} {
    set names  [concat [lane_bits [expr {2 * $column}]] [lane_bits [expr {2 * $column + 1}]]]
    set centre [expr {$west_strip + $column * $column_pitch + $bank_width / 2}]
    place_north $names [expr {$centre - $north_pitch * ([llength $names] - 1) / 2}]
}

set names [concat [lane_bits 6] [lane_bits 7] pair_ready]
lappend names coord_valid coord_ready {*}[port_bits coord_key] {*}[port_bits coord_slot]
lappend names vox_valid vox_ready {*}[port_bits vox_coord] {*}[port_bits vox_index]
set column_3 [expr {$west_strip + 3 * $column_pitch}]
set north_end [place_north $names $column_3]

# West edge: scan south, clocks at the spine, ring north
set names [concat scan_en [port_bits scan_in] [port_bits scan_out]]
place_west $names 12.0

set spine_centre [expr {$spine_bottom + $spine / 2}]
place_west {rst_n clk ring_clk ring_rst_n} [expr {$spine_centre - 1.5 * $west_pitch}]

set names {}
foreach port {ring_in_valid ring_in_write ring_in_addr ring_in_data ring_out_valid ring_out_write ring_out_addr ring_out_data} {
    lappend names {*}[port_bits $port]
}
place_west $names [expr {$spine_bottom + $spine + 6.0}]

# Check
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        puts "pins: [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}
puts "pins: north run ends at $north_end um"
