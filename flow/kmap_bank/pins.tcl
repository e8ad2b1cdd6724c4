# ============================================================================
# pins.tcl  Ports on M5 along the south edge
# ============================================================================
# Ports follow the partition's port order from west to east, each bus LSB
# first, with clk in the middle of the row. The pins are made FIRM, because the
# placement stage runs the pin placer again and would move any that are not.

set port_order {
    rst_n
    req_valid req_key req_index req_in_index req_offset req_credit
    res_valid res_new res_key res_in_index res_offset res_slot res_credit
    slot_valid slot_value slot_credit slot_exhausted
    cfg_epoch cfg_load_limit cfg_sweep
    sts_idle sts_sweeping sts_refused_load sts_refused_slots
    scan_en scan_in scan_out
}
set pin_layer   M5
set pin_size    {0.024 0.384}
set edge_keep   4.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Ports by name
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend bits $base [list $bit $name]
    } elseif {$name ni {VDD VSS}} {
        dict lappend bits $name [list 0 $name]
    }
}
set names {}
foreach port $port_order {
    if {![dict exists $bits $port]} {
        utl::error FLW 951 "pins: no port $port"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
        lappend names [lindex $bit 1]
    }
    dict unset bits $port
}
if {[dict keys $bits] ne "clk"} {
    utl::error FLW 952 "pins: ports out of the order: [dict keys $bits]"
}
set names [linsert $names [expr {[llength $names] / 2}] clk]

# Positions on the M5 tracks
set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$grid getGridPatternX 0] origin lines pitch
set die    [$block getDieArea]
set width  [expr {[$die dx] - 2 * round($edge_keep * $dbu)}]
set step   [expr {($width / ([llength $names] - 1)) / $pitch * $pitch}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set first  [expr {$middle - ([llength $names] - 1) / 2 * $step}]
set first  [expr {$origin + (($first - $origin) / $pitch) * $pitch}]

set index 0
foreach name $names {
    set x [expr {double($first + $index * $step) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] \
        -pin_size $pin_size -force_to_die_boundary
    foreach pin [[$block findBTerm $name] getBPins] {
        $pin setPlacementStatus FIRM
    }
    incr index
}
utl::info FLW 953 [format "pins: %d ports on %s, %.3f um apart" [llength $names] $pin_layer [expr {double($step) / $dbu}]]
