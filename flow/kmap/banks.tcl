# ============================================================================
# banks.tcl  Hash bank partitions in two facing rows
# ============================================================================

# Outline
set bank_height     [ord::dbu_to_microns [[[ord::get_db] findMaster kmap_bank] getHeight]]
set west_strip      $::env(KMAP_WEST_STRIP)
set column_pitch    $::env(KMAP_COLUMN_PITCH)
set north_row_y     [expr {$bank_height + $::env(KMAP_SPINE_HEIGHT)}]

# Partitions
# Bank 2c sits in the north row and bank 2c+1 in the south row of column c.
# The south row is mirrored so that both pin edges face the spine.
set banks [lsort -dictionary [get_cells -filter "ref_name == kmap_bank" *]]
if {[llength $banks] != 8} {
    error "expected 8 kmap_bank instances, found [llength $banks]"
}
foreach bank $banks {
    set name [get_full_name $bank]
    if {![regexp {u_bank([0-7])$} $name -> index]} {
        error "kmap_bank instance $name is not one of u_bank0 to u_bank7"
    }
    set column [expr {$index / 2}]
    set x [expr {$west_strip + $column * $column_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $x $north_row_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x 0.0] -orientation MX
    }
}

# Report
foreach bank $banks {
    set inst [[ord::get_db_block] findInst [get_full_name $bank]]
    set box  [$inst getBBox]
    puts [format "%-8s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Channels: buffers only
# Soft blockages keep the global placer's logic out of the channels between
# columns, while repair buffers may still be legalized there. The channels
# carry only the banks' routes and the nets that cross between rows.
set block     [ord::get_db_block]
set channels  0
foreach row {R0 MX} {
    set boxes {}
    foreach bank $banks {
        set inst [$block findInst [get_full_name $bank]]
        if {[$inst getOrient] eq $row} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] $box]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west_box [lindex $boxes [expr {$i - 1}] 1]
        set east_box [lindex $boxes $i 1]
        set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
                          [$east_box xMin] [$east_box yMax]]
        $blockage setSoft
        incr channels
    }
}
puts "banks: $channels channels blocked for logic"

# Bottom row
# The row on the die's south edge has its VSS rail on the edge itself, where
# the grid can place no via, so that row is left out.
set removed 0
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == 0} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "banks: $removed rows on the south edge removed"
