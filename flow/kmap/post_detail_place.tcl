# ============================================================================
# post_detail_place.tcl  Placed figures at the slow corner
# ============================================================================
# The stock detailed placement reloads the platform's wire RC, so the top's
# own is read again before the figures.

source $::env(KMAP_COMMON)/procs.tcl

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Nets that legalization stretched
# Legalization moves cells out of full rows, up to 55.5 um on run t11, and
# stretches their nets after the placement repair (post_resize.tcl) has
# buffered them: a BUFx2 and the BUFx4f it drove moved from 44 um to 108 um
# apart, and the net's slew was over the limit at SS after routing (326 ps
# against 320 ps, runs/kmap-t11 slew report). The same repair runs again on the
# legalized cells, and the buffers it adds are legalized with the rest in place.
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -verbose
detailed_placement
optimize_mirroring
# Stops the stage on any placement violation
check_placement -verbose
kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
estimate_parasitics -placement
kmap_report_stage placed slow 20
kmap_report_depth slow 30

# ============================================================================
# Utilization by zone
# ============================================================================
# Zones are taken from the placed partitions: the strips west and east of the
# columns, the spine between the rows, the north strip above them, and the
# channels between the columns of each row. A cell counts where its centre is.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set banks  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}

set west   [$die xMax]
set east   [$die xMin]
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
set north  [$die yMin]
foreach bank $banks {
    set box   [$bank getBBox]
    set west  [expr {min($west, [$box xMin])}]
    set east  [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
    if {[$bank getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

set zones [dict create \
    west    [list [list [$die xMin] [$die yMin] $west [$die yMax]]] \
    east    [list [list $east [$die yMin] [$die xMax] [$die yMax]]] \
    spine   [list [list $west $spine_bottom $east $spine_top]] \
    north   [list [list $west $north $east [$die yMax]]] \
    channel {}]
foreach bank $banks {
    set box [$bank getBBox]
    set next [$die xMax]
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
            set next [expr {min($next, [$other_box xMin])}]
        }
    }
    if {$next < $east} {
        dict lappend zones channel [list [$box xMax] [$box yMin] $next [$box yMax]]
    }
}

set area  {}
set count {}
foreach zone [dict keys $zones] {
    dict set area  $zone 0
    dict set count $zone 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    dict for {zone boxes} $zones {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict incr count $zone
                dict set area $zone [expr {[dict get $area $zone] + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 944 "zones: name, cells, cell area um2, zone area um2, utilization"
dict for {zone boxes} $zones {
    set total 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set used [expr {[dict get $area $zone] / $dbu2}]
    puts [format "  %-8s %7d %10.1f %10.1f %6.1f%%" $zone [dict get $count $zone] $used \
        [expr {$total / $dbu2}] [expr {100.0 * $used * $dbu2 / max(1.0, $total)}]]
}
