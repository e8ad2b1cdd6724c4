# ============================================================================
# pre_detail_route.tcl  Partition pins reachable across their edge
# ============================================================================
# The partition's abstract covers its whole area with obstructions on M1 to
# M6, so the router reaches a pin only from outside, across the partition's
# edge on the pin's own layer. Every signal pin must therefore touch the edge,
# lie on a routing layer of the top, and run on a layer whose preferred
# direction crosses that edge. A pin that does not stops the stage here,
# before hours of routing would leave it open.

set tech   [ord::get_db_tech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set pins   0
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        set reached 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set level [$layer getRoutingLevel]
            if {$level < $bottom || $level > $top} {
                continue
            }
            set across_x [expr {[$rect yMin] <= [$box yMin] || [$rect yMax] >= [$box yMax]}]
            set across_y [expr {[$rect xMin] <= [$box xMin] || [$rect xMax] >= [$box xMax]}]
            if {([$layer getDirection] eq "VERTICAL" && $across_x) || ([$layer getDirection] eq "HORIZONTAL" && $across_y)} {
                set reached 1
            }
        }
        if {!$reached} {
            utl::warn FLW 971 "route: [$inst getName]/[[$iterm getMTerm] getName] cannot be reached across the partition edge"
            incr faults
        }
    }
}
if {$faults} {
    utl::error FLW 972 "route: $faults of $pins partition pins cannot be reached"
}
utl::info FLW 973 "route: $pins partition pins reachable across their edge"
