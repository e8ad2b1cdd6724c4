# ============================================================================
# regions.tcl  Placement regions for port registers, found by query
# ============================================================================

set block       [ord::get_db_block]
set die_top     [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_right   [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_floor 233.0
set spine_top   131.0
set west_edge   10.0

proc registers_driving {ports} {
    return [get_fanin -to $ports -startpoints_only -only_cells -flat]
}

proc registers_loading {ports} {
    return [get_fanout -from $ports -endpoints_only -only_cells -flat]
}

proc port_span {ports} {
    set low  1e9
    set high -1e9
    foreach port $ports {
        set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
        set low  [expr {min($low,  [ord::dbu_to_microns [$box xMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
    }
    return [list $low $high]
}

proc make_region {name cells x0 y0 x1 y1} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        $group addInst $inst
        incr count
    }
    puts [format "region %-14s %5d cells in %7.2f %7.2f %7.2f %7.2f" $name $count $x0 $y0 $x1 $y1]
    if {!$count} {
        error "region $name found no registers"
    }
}

# Pair output stages
# Each lane's output registers sit in the north strip under that lane's pins.
for {set lane 0} {$lane < 8} {incr lane} {
    set ports {}
    foreach field {pair_in_index pair_out_slot pair_offset} width {17 17 5} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend ports "$field\[[expr {$lane * $width + $bit}]\]"
        }
    }
    lappend ports "pair_valid\[$lane\]"
    lassign [port_span [get_ports $ports]] x0 x1
    make_region pair_stage_$lane [registers_driving [get_ports $ports]] \
        [expr {$x0 - 2.0}] $strip_floor [expr {$x1 + 2.0}] $die_top
}

# Coordinate output stage
set ports [get_ports {coord_valid coord_key[*] coord_slot[*]}]
lassign [port_span $ports] x0 x1
make_region coord_stage [registers_driving $ports] [expr {$x0 - 2.0}] $strip_floor [expr {$x1 + 2.0}] $die_top

# Voxel input register
# The register sits at the top of the east spine, within about 110 um of its
# pins, and the transfer stage behind it carries the voxel to the centre.
set ports [get_ports {vox_valid vox_coord[*] vox_index[*]}]
lassign [port_span $ports] x0 x1
make_region voxel_input [registers_loading $ports] [expr {$x0 - 12.0}] [expr {$spine_top - 10.0}] \
    [expr {min($x1 + 12.0, $die_right)}] $spine_top

# Ring node
make_region ring_node [concat [registers_loading [get_ports ring_in_*]] [registers_driving [get_ports ring_out_*]]] \
    0.0 [expr {$spine_top + 1.0}] $west_edge $die_top
