# ============================================================================
# macros.tcl  Four SRAMs along the north edge in facing pairs
# ============================================================================
# Each pair is placed MY then R0, so both pin edges face the logic channel
# between them. The pairs sit flush with the west, east and north core edges,
# because rows narrower than a tap pitch beside a macro would go without taps.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel [expr {round($::env(KMAP_CHANNEL_WIDTH) * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    utl::error FLW 961 "macros: [llength $srams] SRAMs, four expected"
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set row    [[lindex [$block getRows] 0] getSite]
set pitch  [expr {[$row getHeight] * 8}]
set top    [expr {[$core yMin] + (([$core yMax] - $height - [$core yMin]) / $pitch) * $pitch}]
set east   [expr {[$core xMax] - 2 * $width - $channel}]

#          instance          x                                     orientation
set plan [list \
    [lindex $srams 0]   [$core xMin]                              MY \
    [lindex $srams 1]   [expr {[$core xMin] + $width + $channel}] R0 \
    [lindex $srams 2]   $east                                     MY \
    [lindex $srams 3]   [expr {$east + $width + $channel}]        R0 \
]

foreach {name x orientation} $plan {
    place_macro -macro_name $name -orientation $orientation \
        -location [list [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]]
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out around each SRAM
# The rows are cut around the SRAMs only for legal placement, so the global
# placer is kept out of the halo by a blockage as well.
set halo [expr {round($::env(KMAP_MACRO_HALO) * $dbu)}]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
