# ============================================================================
# eco_route.tcl  Post-route ECO of the top: the swaps of eco.tcl, the nets of
#                the router's violations routed again, then fill
# ============================================================================
# Reads the router's database (5_2_route.odb), which it leaves as it is, and
# writes the swapped database (5_4_eco_swapped.odb) and the filled database of
# the route stage (5_route.odb), which the final stage reads.
#
# The nets of the router's violations lose their wires, and the router reads
# guides only for them, their global-route guides: a net with no guide keeps
# its wires as they are. The global router's copy of the guides, which the
# swaps need loaded, is cleared before routing, or the router would take
# every net's guides from it and route the whole design again over its wires.
#
# The nets of the drivers that eco.tcl sized are routed again with them.
#
# The ECO route is kept only if the router ends with no violation or fewer
# than it started with, and every net routed; otherwise the swapped database
# is filled as it is (eco_fill.tcl), and 5_4_eco_rejected says why. A sized
# driver's nets must be routed, so then the stage fails instead. With
# KMAP_ECO_ROUTE = 0 nothing is routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/5_4_eco_rejected

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The resizer's callbacks need the global routes loaded from the guides
if {![grt::have_routes]} {
    utl::error FLW 960 "eco: the routed database has no global-route guides"
}
set swaps 0
proc kmap_eco_swap {name before after} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
        utl::error FLW 957 "eco: $name is not a $before"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$after] 0]
    incr ::swaps
}
# A sized driver's pins move, so its nets are routed again
set sizes 0
array set sized_nets {}
proc kmap_eco_size {name before after} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
        utl::error FLW 957 "eco: $name is not a $before"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$after] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set ::sized_nets([$net getName]) 1
        }
    }
    incr ::sizes
}
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
utl::info FLW 956 "eco: $swaps threshold swaps and $sizes drivers sized applied, [array size sized_nets] nets of sized drivers"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swapped.odb

proc eco_reject {reason} {
    if {$::sizes} {
        utl::error FLW 943 "eco: $reason, and the nets of the $::sizes sized drivers are left unrouted"
    }
    set stream [open $::env(RESULTS_DIR)/5_4_eco_rejected w]
    puts $stream $reason
    close $stream
    utl::warn FLW 958 "eco: $reason; the swapped database is filled without the ECO route"
    exit
}
if {!$::env(KMAP_ECO_ROUTE)} {
    eco_reject "the ECO route is switched off (KMAP_ECO_ROUTE = 0)"
}

# ----------------------------------------------------------------------------
# Nets of the router's violations
# ----------------------------------------------------------------------------

array set violated [array get sized_nets]

# Pins that an earlier attempt's router found without an access point
# (DRT-1231) lose their nets' wires and are routed with them: on run t19's
# database the router stopped on the scan-enable pin of a register far from
# every sized driver, on a net that no one had touched. The stage's recipe
# (flow/top.mk) lists them in 5_4_eco_access_pins and tries again.
set access_file $::env(RESULTS_DIR)/5_4_eco_access_pins
set access_nets 0
if {[file exists $access_file]} {
    set stream [open $access_file]
    while {[gets $stream name] >= 0} {
        if {$name eq ""} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 942 "eco: pin $name of $access_file is not a connected pin of the design"
        }
        set violated([[$iterm getNet] getName]) 1
        incr access_nets
    }
    close $stream
}
utl::info FLW 941 "eco: $access_nets pins without an access point in an earlier attempt, their nets routed again"

# Nets onto which an earlier attempt moved a violation are routed again with
# the others: on run t22's routed database the router left a short of
# ``_034937_`` to VSS on M3, and its ECO route of that net alone moved it to a
# short with ``_037444_`` on M2. The recipe keeps them in 5_4_eco_more_nets.
set more_file $::env(RESULTS_DIR)/5_4_eco_more_nets
set more_nets 0
if {[file exists $more_file]} {
    set stream [open $more_file]
    while {[gets $stream name] >= 0} {
        if {$name eq ""} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 939 "eco: net $name of $more_file is not a net of the design"
        }
        set violated($name) 1
        incr more_nets
    }
    close $stream
}
utl::info FLW 938 "eco: $more_nets nets onto which an earlier attempt moved a violation, routed again"
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    utl::error FLW 963 "eco: the router's violation report $report is missing"
}
set stream [open $report]
set markers 0
set boxes {}
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set violated($name) 1
            }
        }
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend boxes [list $x0 $y0 $x1 $y1 $layer]
    }
}
close $stream
if {[llength $boxes] != $markers} {
    utl::error FLW 966 "eco: [llength $boxes] marker boxes read for $markers router violations in $report"
}

# Neighbours of each marker
# A net rerouted alone must find its way between wires that stay where they
# are: run t9's ECO route took its 3 violations to 40 and back to 1, a short to
# a supply via stack in the spine that its three rounds could not clear. The
# signal nets whose global-route guides cross a marker, widened by
# KMAP_ECO_ROUTE_REACH um, on its layer or the layers next to it, are routed
# again with it, so the router can move them aside. A negative reach routes
# the violating nets alone.
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(KMAP_ECO_ROUTE_REACH) * $dbu)}]
set windows {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1 name
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        utl::error FLW 967 "eco: marker layer $name is not a routing layer"
    }
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                         [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}] [$layer getRoutingLevel]]
}
set neighbours 0
if {$::env(KMAP_ECO_ROUTE_REACH) < 0} {
    set windows {}
}
foreach net [$block getNets] {
    if {$windows eq {} || [$net getSigType] in {POWER GROUND CLOCK} || [info exists violated([$net getName])]} {
        continue
    }
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        set box [$guide getBox]
        set hit 0
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1 wlevel
            if {abs($level - $wlevel) <= 1 && [$box xMin] < $wx1 && [$box xMax] > $wx0 \
                    && [$box yMin] < $wy1 && [$box yMax] > $wy0} {
                set hit 1
                break
            }
        }
        if {$hit} {
            set violated([$net getName]) 1
            incr neighbours
            break
        }
    }
}
utl::info FLW 968 "eco: $neighbours neighbouring nets within $::env(KMAP_ECO_ROUTE_REACH) um of the $markers markers"

set redo {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[info exists violated([$net getName])]} {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
        }
        lappend redo [list $net $guides]
    }
}
utl::info FLW 965 "eco: $markers router violations and [array size sized_nets] nets of sized drivers, [llength $redo] signal nets to route again"
if {$redo eq {}} {
    eco_reject "no signal net to route again"
}

grt::clear_route_guides
foreach net [$block getNets] {
    $net clearGuides
}
foreach entry $redo {
    lassign $entry net guides
    foreach guide $guides {
        lassign $guide layer via box
        odb::dbGuide_create $net $layer $via $box 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Detailed routing of those nets
# ----------------------------------------------------------------------------

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
                   -droute_end_iter $::env(KMAP_ECO_ROUTE_ITERATIONS)]
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[catch {detailed_route {*}$arguments} message]} {
    eco_reject "the ECO route failed: $message"
}
set left [drt::detailed_route_num_drvs]
utl::info FLW 955 "eco: $left router violations after the ECO route, $markers before"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    eco_reject "nets are unrouted after the ECO route"
}
if {$left > 0 && $left >= $markers} {
    # The signal nets of the violations left that this attempt did not route
    set moved {}
    set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && ![info exists violated($name)]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend moved $name
                    }
                }
            }
        }
    }
    close $stream
    set moved [lsort -unique $moved]
    if {$moved ne {} && $::env(KMAP_ECO_ATTEMPT) < $::env(KMAP_ECO_ATTEMPTS)} {
        set stream [open $more_file a]
        puts $stream [join $moved \n]
        close $stream
        utl::error FLW 978 "eco: the ECO route left $left violations, $markers before, on [llength $moved] nets it had not routed: $moved"
    }
    eco_reject "the ECO route left $left violations, $markers before"
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
