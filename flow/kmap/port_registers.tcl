# ============================================================================
# port_registers.tcl  Port registers held under their pins, found by query
# ============================================================================
# The registers are set FIRM where they belong before global placement, so
# the placer builds the rest around them. The hook after global placement
# releases them for legalization and repair.

# Outline
# Rows are taken 4 um inside the north strip, 2 um under the top of the
# spine and in the middle of the west strip.
set bank_height   [ord::dbu_to_microns [[[ord::get_db] findMaster kmap_bank] getHeight]]
set die_top       [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set strip_row     [expr {$die_top - 4.0}]
set spine_row     [expr {$bank_height + $::env(KMAP_SPINE_HEIGHT) - 2.0}]
set west_column   [expr {$::env(KMAP_WEST_STRIP) / 2}]

# Register groups
# A register is placed under the mean position of the ports in its group. A
# register that serves more than one group, such as the reset level that gates
# every valid, is left to the placer.
proc port_group_registers {groups direction} {
    set owner {}
    dict for {group ports} $groups {
        if {$direction eq "output"} {
            set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
        } else {
            set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isSequential]} {
                dict lappend owner $inst $group
            }
        }
    }
    set found {}
    dict for {inst owners} $owner {
        if {[llength [lsort -unique $owners]] == 1} {
            dict lappend found [lindex $owners 0] $inst
        }
    }
    return $found
}

proc port_centre {ports} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    return [list [expr {$x / [llength $ports]}] [expr {$y / [llength $ports]}]]
}

proc hold_registers {label groups direction x_fixed y_fixed} {
    set count 0
    dict for {group cells} [port_group_registers $groups $direction] {
        lassign [port_centre [dict get $groups $group]] x y
        if {$x_fixed ne ""} {
            set x $x_fixed
        }
        if {$y_fixed ne ""} {
            set y $y_fixed
        }
        foreach inst $cells {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                continue
            }
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    utl::info FLW 941 "port registers: $count $label registers held"
    if {!$count} {
        utl::error FLW 942 "port registers: no $label register found"
    }
}

proc bits {port} {
    set names {}
    foreach bit [get_ports $port] {
        lappend names [get_full_name $bit]
    }
    return $names
}

# Output stages in the north strip, one group per port
set groups {}
foreach port [concat [bits pair_in_index] [bits pair_out_slot] [bits pair_offset] [bits pair_valid] \
                     coord_valid [bits coord_key] [bits coord_slot]] {
    dict set groups $port $port
}
hold_registers "output stage" $groups output "" $strip_row

# Voxel input register at the top of the east spine
# The spine top lies about 123 um under the pins, the nearest that a spine
# row comes to them, so the register sits straight below its pin.
set groups {}
foreach port [concat vox_valid [bits vox_coord] [bits vox_index]] {
    dict set groups $port $port
}
hold_registers "voxel input" $groups input "" $spine_row

# Ring node in the west strip, level with its pins
set groups {}
foreach port [concat ring_in_valid ring_in_write [bits ring_in_addr] [bits ring_in_data]] {
    dict set groups $port $port
}
hold_registers "ring input" $groups input $west_column ""

set groups {}
foreach port [concat ring_out_valid ring_out_write [bits ring_out_addr] [bits ring_out_data]] {
    dict set groups $port $port
}
hold_registers "ring output" $groups output $west_column ""
