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
