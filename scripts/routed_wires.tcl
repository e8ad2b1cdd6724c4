# ============================================================================
# routed_wires.tcl  Routed length per layer and via cuts per net
# ============================================================================
# Environment: ODB (routed database), OUT (table to write).
# Run as: openroad -no_init -exit scripts/routed_wires.tcl

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "routed_wires: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "routed_wires: FAIL, no routed database at $::env(ODB)"
    exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Layer columns
set routing {}
set cuts    {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { lappend routing [$layer getName] }
        CUT     { lappend cuts    [$layer getName] }
    }
}

# Cut layer and cut count of every via
set via_cuts {}
foreach via [concat [$tech getVias] [$block getVias]] {
    set counts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr counts [$layer getName]
        }
    }
    dict set via_cuts $via [list $counts [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Opcodes of dbWireDecoder
set PATH      0
set JUNCTION  1
set SHORT     2
set VWIRE     3
set POINT     4
set POINT_EXT 5
set VIA       6
set TECH_VIA  7
set END       12

set channel [open $::env(OUT) w]
puts $channel [join [concat net wide [lmap name $routing {string cat $name _um}] [lmap name $cuts {string cat $name _cuts}]] \t]

# Centerline length and cuts, walking each wire
set written 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
        continue
    }
    set length {}
    set count  {}
    set points {}
    set layer    {}
    set previous {}
    # A net with a non-default rule has wider or farther spaced wires, so it is kept apart.
    set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
    $decoder begin $wire
    while {[set op [$decoder next]] != $END} {
        if {$op == $PATH || $op == $VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $JUNCTION || $op == $SHORT} {
            set layer [[$decoder getLayer] getName]
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$op == $POINT || $op == $POINT_EXT} {
            set point [lrange [expr {$op == $POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$previous ne {}} {
                dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            dict set points [$decoder getJunctionId] $point
            set previous $point
        } elseif {$op == $VIA || $op == $TECH_VIA} {
            set via [expr {$op == $VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign [dict get $via_cuts $via] counts bottom top
            dict for {cut number} $counts {
                dict incr count $cut $number
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
            dict set points [$decoder getJunctionId] $previous
        }
    }
    set row [list [$net getName] $wide]
    foreach name $routing {
        lappend row [format %.4f [expr {([dict exists $length $name] ? [dict get $length $name] : 0) / $scale}]]
    }
    foreach name $cuts {
        lappend row [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    }
    puts $channel [join $row \t]
    incr written
}
close $channel

if {$written == 0} {
    puts "routed_wires: FAIL, $::env(ODB) holds no routed net"
    exit 1
}
puts "routed_wires: PASS, $written routed nets written to $::env(OUT)"
