# ============================================================================
# spine_cuts.tcl  Horizontal guides across vertical cuts of the spine
# ============================================================================
# Horizontal guides that cross a vertical cut through the spine, per layer,
# against the tracks that the cut offers after the layer adjustment. The share
# counts M4 and M6 only, because M2 guides also hold cell pin access.

set block       [ord::get_db_block]
set die_width   [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_low   [ord::dbu_to_microns [[[ord::get_db] findMaster kmap_bank] getHeight]]
set spine_high  [expr {$spine_low + $::env(KMAP_SPINE_HEIGHT)}]
set cut_step    10.0
set layers      {M2 M4 M6}
set adjustment  {M2 0.5 M4 0.15 M6 0.15}

# Tracks left by the supply
# A track is lost across the whole spine when a supply shape on its layer
# (the pads of the rail stacks) lies within spacing of it, because every long
# wire crosses stacks of both rails. Wide pads take the wide spacing.
set supply_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[ord::dbu_to_microns [$box yMax]] <= $spine_low || [ord::dbu_to_microns [$box yMin]] >= $spine_high} {
                continue
            }
            set shapes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set via_boxes [$via getBoxes]
                set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap part $via_boxes {$part yMin}]]}]
                foreach part $via_boxes {
                    set layer [$part getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend shapes $layer [expr {[$part yMin] + $dy}] [expr {[$part yMax] + $dy}] \
                            [expr {[$part xMax] - [$part xMin]}]
                    }
                }
            } else {
                lappend shapes [$box getTechLayer] [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]
            }
            foreach {layer y0 y1 width} $shapes {
                if {[$layer getName] ni $layers} {
                    continue
                }
                set spacing [$layer getSpacing [expr {min($y1 - $y0, $width)}]]
                dict lappend supply_rows [$layer getName] [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]
            }
        }
    }
}

set tracks {}
foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set free  [expr {1.0 - [dict get $adjustment $layer]}]
    set rows  [expr {[dict exists $supply_rows $layer] ? [dict get $supply_rows $layer] : {}}]
    set open  0
    set grid  [$block findTrackGrid $tech_layer]
    foreach y [$grid getGridY] {
        if {[ord::dbu_to_microns $y] <= $spine_low || [ord::dbu_to_microns $y] >= $spine_high} {
            continue
        }
        set blocked 0
        foreach {low high} $rows {
            if {$y + $half > $low && $y - $half < $high} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr open
        }
    }
    dict set tracks $layer [expr {int($open * $free)}]
}

set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set box [$guide getBox]
        set y0  [ord::dbu_to_microns [$box yMin]]
        set y1  [ord::dbu_to_microns [$box yMax]]
        if {$y1 <= $spine_low || $y0 >= $spine_high} {
            continue
        }
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        for {set x [expr {ceil($x0 / $cut_step) * $cut_step}]} {$x < $x1} {set x [expr {$x + $cut_step}]} {
            if {$x > $x0} {
                dict incr crossings "$x $layer"
            }
        }
    }
}

set report [open $::env(REPORTS_DIR)/5_1_spine_cuts.rpt w]
puts $report [format "%-8s %-14s %-14s %-14s %-8s" "x (um)" "M2 used/free" "M4 used/free" "M6 used/free" "M4+M6"]
set worst 0.0
for {set x $cut_step} {$x < $die_width} {set x [expr {$x + $cut_step}]} {
    set line  [format "%-8.0f" $x]
    set used  0
    set total 0
    foreach layer $layers {
        set count [expr {[dict exists $crossings "$x $layer"] ? [dict get $crossings "$x $layer"] : 0}]
        append line [format " %-14s" "$count/[dict get $tracks $layer]"]
        if {$layer ne "M2"} {
            incr used  $count
            incr total [dict get $tracks $layer]
        }
    }
    set share [expr {100.0 * $used / $total}]
    set worst [expr {max($worst, $share)}]
    puts $report "$line [format %5.1f%% $share]"
}
close $report
puts [format "spine: worst cut uses %.1f%% of its free horizontal tracks" $worst]
