# ============================================================================
# banks.tcl  Hash bank partitions in two facing rows
# ============================================================================

# Outline
# Columns start on the M5 track grid, so the partitions' pins land on the
# top's tracks in both orientations. That leaves 11.976 um channels.
set bank_height     100.0
set spine           32.0
set west_strip      10.032
set column_pitch    116.976
set north_row_y     [expr {$bank_height + $spine}]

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
