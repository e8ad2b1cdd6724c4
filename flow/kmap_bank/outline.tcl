# ============================================================================
# outline.tcl  Partition outline from cell area and utilization
# ============================================================================
# The width is fixed by the top's columns, so the starting utilization sets
# the height. The result replaces the flow's own floorplan sizing.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height  0.270
set site_width  0.054
set margin_x    [expr {20 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set die_width   $::env(KMAP_OUTLINE_WIDTH)
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$area / ($::env(KMAP_UTILIZATION) / 100.0) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 941 [format "outline: %.1f x %.1f um for %.0f um2 of cells and SRAMs at %s%%" \
    $die_width $die_height $area $::env(KMAP_UTILIZATION)]
