# ============================================================================
# eco.tcl  Post-route ECO of the top: threshold swaps on extracted parasitics,
#          then detailed routing of the nets in the router's violations
# ============================================================================
# Reads the router's database (5_2_route.odb), which it leaves as it is, and
# writes the swaps it chose as a script (5_4_eco_swaps.tcl) that
# eco_route.tcl applies before it routes. The swaps are chosen in a session
# of their own because a database written after extraction and repair made
# the router route every net again over the wires there (DRT-0206 on a trial).
#
#   1. Timing on extracted parasitics, each corner read on its own.
#   2. Hold: on each path within the margin of a hold miss at any corner, one
#      LVT or SLVT data cell with setup slack to spare becomes RVT, the kit's
#      slowest threshold (BUFx2 at FF: 12.8 ps RVT, 11.0 LVT, 9.9 SLVT at the
#      smallest load and slew). Run kmap-t7 swapped to LVT, which is faster
#      than RVT, and its 6,277 hold swaps took the worst hold at FF from -9.1
#      to -14.7 ps.
#   3. Setup: the cells of each path within the setup margin of a miss become
#      SLVT where hold allows, and hold is repaired once more after it.
#      The cells of a family share their layout across LVT, RVT and SLVT,
#      implant aside, so a swap changes no pin and no wire. Sizing and
#      buffering would move pins, and the router could then route only a few
#      nets again: it left pins unreached (DRT-0206) on a trial where placement
#      had moved cells, and rebuffering needs global routes that a routed
#      database no longer has whole (RSZ-0074).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KMAP_COMMON)/procs.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]

# A swap reaches the global router through its database callbacks, which
# crash unless its routes are loaded from the guides
if {![grt::have_routes]} {
    utl::error FLW 960 "eco: the routed database has no global-route guides"
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# One corner to a read of the SPEF, as in the final report
set eco_corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : [list ""]}]

proc eco_extract {tag} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    foreach corner $::eco_corners {
        read_spef {*}[expr {$corner eq "" ? "" : "-corner $corner"}] $spef
    }
}

proc eco_report {tag} {
    foreach corner $::eco_corners {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay {*}[expr {$corner eq "" ? "" : "-corner $corner"}] -sort_by_slack]
            set path  [lindex $paths 0]
            utl::info FLW 961 [format "eco %s: worst %s slack at corner %s %.1f ps, endpoint %s" \
                $tag $delay $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    utl::info FLW 962 [format "eco %s: tns max %s ps, setup violators %d" $tag [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
}

define_process_corner -ext_model_index 0 X
eco_extract pre
eco_report before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc eco_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
    return $boxes
}
proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend masters [[$inst getMaster] getName]
    }
    return $masters
}
set boxes_before   [eco_boxes]
set masters_before [eco_masters]

# The same cell at another threshold, or "" if the kit has none
proc eco_twin {master suffix} {
    if {![regexp {^(.*)_(L|R|SL)$} $master -> family vt] || $vt eq $suffix} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */${family}_$suffix] 0]
}

# Pins over a share of the slew limit at any corner, from the timer's own
# check run against that share of the limit. The limit is the library's
# default (320 ps) and the SDC sets none, so the share is set on the design
# for the query, and the library's limit after it (the timer checks each pin
# against the tightest limit that applies).
proc eco_slew_pins {{share 1.0}} {
    set pins {}
    set file $::env(REPORTS_DIR)/5_4_eco_slew[expr {$share < 1.0 ? "_near" : ""}].rpt
    if {$share < 1.0} {
        set_max_transition [expr {$share * $::slew_limit}] [current_design]
    }
    # Every scene is checked, each pin at its worst
    report_check_types -max_slew -violators > $file
    if {$share < 1.0} {
        set_max_transition $::slew_limit [current_design]
    }
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 950 "eco: unparsed slew report line: $line"
        }
    }
    close $stream
    return [lsort -unique $pins]
}

# Drivers of the nets that come near the slew limit keep their threshold in
# the hold swaps. Run t11's hold swaps made two SDFHx1 key registers of
# u_slot_alloc RVT, each driving 19 to 24 fF of routed wire, and their nets
# ended 55 and 78 ps over the limit at SS (9 pins over in all), since the
# slew swaps then found them short of hold slack.
# The limit is read at the worst slew check, in the SDC's unit (ps)
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit >= 1e30 || $slew_limit <= 0} {
    utl::error FLW 949 "eco: the timer finds no slew limit"
}
set slew_near_share $::env(KMAP_ECO_SLEW_NEAR)
array set slew_near_cells {}
foreach name [eco_slew_pins $slew_near_share] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set slew_near_cells([get_full_name [get_cells -of_objects $driver]]) 1
    }
}
utl::info FLW 948 "eco: [array size slew_near_cells] drivers of nets above [expr {round(100 * $slew_near_share)}]% of the slew limit keep their threshold for hold"

# ----------------------------------------------------------------------------
# Hold: slower threshold on one data cell of each failing path
# ----------------------------------------------------------------------------

set hold_swaps 0
array set slew_cells {}
set guard  $::env(KMAP_ECO_HOLD_SETUP_GUARD)
set register_guard $::env(KMAP_ECO_HOLD_REGISTER_GUARD)
# The margin covers the sign-off's own reference register for the ports,
# whose clock can arrive tens of ps from the one this SDC froze after the tree
set margin $::env(KMAP_ECO_HOLD_MARGIN)
# A path whose data cells are all RVT already, or have no setup to spare,
# slows at its registers: the launching register, else the capturing one,
# becomes RVT. On run t10's tree, the hop from payload entry 13 to entry 12 of
# crossbar lane 5 (through a NAND2 and an OA21, both RVT), which run t9 left at
# -6.9 ps of hold at FF, gained 5.6 ps at FF from an RVT launching register and
# 4.0 ps more from an RVT capturing one. A register is swapped only if every
# pin of it has the register guard's setup slack
# (KMAP_ECO_HOLD_REGISTER_GUARD). The kit's SDFHx1 made RVT from LVT adds
# 20 to 25 ps of clock to QN and 11 ps of setup time at SS, and 6.5 ps of
# clock to QN at FF, at the tables' smallest loads. Under the data cells'
# guard of 100 ps, run t21's ECO left the hop from payload entry 8 to entry 7
# of crossbar lane 6 (two RVT buffers, a NAND2 and an OA21, RVT capturing
# register) at -0.4 ps of hold at FF on the sign-off's derates, since its
# LVT launching register had 84.7 ps of setup slack at its worst pin.
#
# The tables' smallest loads understate a register's cost: with the register
# guard alone, run t22's first ECO ended at -11.1 ps of setup at SS
# (u_expand.g_lane[0].select[0]), where the data cells' guard had left
# +8.4 ps. So every register swapped in a pass is checked once the pass's
# swaps are made, and goes back to its threshold, for good, if any of its
# pins has less than the setup margin (KMAP_ECO_SETUP_MARGIN) left.
proc eco_register_setup {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] in {input output} && ![string match CLK [get_property $pin lib_pin_name]]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
proc eco_register_twin {cell} {
    set master [get_property $cell ref_name]
    set name   [get_full_name $cell]
    if {![regexp {^(DFF|SDF)} $master] || [info exists ::slew_near_cells($name)] || [info exists ::register_refused($name)]} {
        return ""
    }
    if {[eco_register_setup $cell] < $::register_guard} {
        return ""
    }
    return [eco_twin $master R]
}
array set register_refused {}
set register_reverts 0
proc eco_hold_registers {pins endpoint picked_name} {
    upvar $picked_name picked
    set candidates {}
    # The launching register drives the path's last output pin
    if {[llength $pins]} {
        lappend candidates [get_cells -of_objects [get_pins [lindex $pins end]]]
    }
    if {$endpoint ne ""} {
        lappend candidates [get_cells -of_objects [get_pins $endpoint]]
    }
    foreach cell $candidates {
        set name [get_full_name $cell]
        if {[info exists picked($name)]} {
            return
        }
        set twin [eco_register_twin $cell]
        if {$twin ne ""} {
            set picked($name) $twin
            set ::pass_registers($name) [get_property $cell ref_name]
            incr ::register_swaps
            return
        }
    }
}
set register_swaps 0

proc eco_hold {} {
    for {set pass 0} {$pass < $::env(KMAP_ECO_PASSES)} {incr pass} {
        # The points of every path are read before the next search, any slack
        # query or any swap, since each invalidates the paths found (the timer
        # crashes on them)
        set outputs {}
        foreach corner $::eco_corners {
            set paths [find_timing_paths -path_delay min {*}[expr {$corner eq "" ? "" : "-corner $corner"}] \
                           -slack_max $::margin -group_path_count 10000 -endpoint_path_count 1]
            foreach path $paths {
                set pins {}
                foreach point [lreverse [get_property $path points]] {
                    set pin [get_property $point pin]
                    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                        lappend pins [get_full_name $pin]
                    }
                }
                set endpoint [get_property $path endpoint]
                lappend outputs [list $pins [expr {[get_property $endpoint is_port] ? "" : [get_full_name $endpoint]}]]
            }
        }
        array unset picked
        array unset ::pass_registers
        foreach entry $outputs {
            lassign $entry pins endpoint
            set found 0
            foreach name $pins {
                set pin    [get_pins $name]
                set cell   [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                # Registers, latches and clock gates keep their threshold
                if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} $master]} {
                    continue
                }
                # A driver made SLVT for slew keeps it, and so does a driver of
                # a net near the slew limit
                set cell_name [get_full_name $cell]
                if {[info exists ::slew_cells($cell_name)] || [info exists ::slew_near_cells($cell_name)]} {
                    continue
                }
                if {[get_property $pin slack_max] < $::guard} {
                    continue
                }
                set twin [eco_twin $master R]
                if {$twin eq ""} {
                    continue
                }
                set picked([get_full_name $cell]) $twin
                set found 1
                break
            }
            if {!$found} {
                eco_hold_registers $pins $endpoint picked
            }
        }
        set swapped 0
        foreach name [array names picked] {
            replace_cell [get_cells $name] $picked($name)
            incr ::hold_swaps
            incr swapped
        }
        foreach name [array names ::pass_registers] {
            set cell [get_cells $name]
            if {[eco_register_setup $cell] < $::env(KMAP_ECO_SETUP_MARGIN)} {
                replace_cell $cell [lindex [get_lib_cells */$::pass_registers($name)] 0]
                set ::register_refused($name) 1
                incr ::register_reverts
                incr ::register_swaps -1
                incr ::hold_swaps -1
                incr swapped -1
            }
        }
        if {!$swapped} {
            break
        }
    }
}
eco_hold

# ----------------------------------------------------------------------------
# Setup: faster threshold on the cells of each failing path
# ----------------------------------------------------------------------------
# The resizer's own threshold swap stops here on the extracted parasitics read
# by corner (EST-0104), so the swaps are made directly. A cell becomes SLVT
# only if its hold slack stays above the hold margin. The setup margin covers
# the sign-off's own reference register for the ports, which run kmap-t7 found
# about 11 ps earlier than this SDC's: a port path at +0.6 ps here was -10.5 ps
# there.

set setup_swaps 0
set setup_margin $::env(KMAP_ECO_SETUP_MARGIN)
set setup_corner [lindex $eco_corners 0]
for {set pass 0} {$pass < $::env(KMAP_ECO_PASSES)} {incr pass} {
    set outputs {}
    foreach path [find_timing_paths -path_delay max {*}[expr {$setup_corner eq "" ? "" : "-corner $setup_corner"}] \
                      -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
    }
    array unset picked
    foreach name [lsort -unique $outputs] {
        set pin    [get_pins $name]
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master] || [get_property $pin slack_min] < $margin} {
            continue
        }
        set twin [eco_twin $master $::env(KMAP_SLVT_SUFFIX)]
        if {$twin ne ""} {
            set picked([get_full_name $cell]) $twin
        }
    }
    foreach name [array names picked] {
        replace_cell [get_cells $name] $picked($name)
        incr setup_swaps
    }
    if {![array size picked]} {
        break
    }
}
utl::info FLW 954 "eco: $setup_swaps cells made SLVT for setup"

# ----------------------------------------------------------------------------
# Slew: faster threshold on the driver of each net over the limit
# ----------------------------------------------------------------------------
# Run t9 ended with slew over the limit on 95 pins at SS and 76 at FF, up to
# 373 ps against 320 ps, where placement had repaired to 20% under the limit on
# its estimates. The cells of a family keep their layout across thresholds, so
# a driver made SLVT drives its routed net harder and changes no wire. A
# driver becomes SLVT only if its hold slack stays above the hold margin; its
# slew is reported after the swaps, and what no swap reached is left to the
# sign-off's report.

set slew_swaps 0
array set slew_cells {}
set slew_over [eco_slew_pins]
utl::info FLW 951 "eco: [llength $slew_over] pins over the slew limit before the slew swaps"
for {set pass 0} {$pass < $::env(KMAP_ECO_PASSES)} {incr pass} {
    array unset picked
    foreach name $slew_over {
        # Brackets in a flat name are literal, not a pattern's
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell   [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            # Registers are swapped too: four of run t11's five nets over the
            # limit were driven straight by an SDFHx1's QN
            if {[regexp {^(ICG|DHL|DLL|ASYNC_DFF)} $master] || [get_property $driver slack_min] < $margin} {
                continue
            }
            set twin [eco_twin $master $::env(KMAP_SLVT_SUFFIX)]
            if {$twin ne ""} {
                set picked([get_full_name $cell]) $twin
            }
        }
    }
    foreach name [array names picked] {
        replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $picked($name)
        set slew_cells($name) 1
        incr slew_swaps
    }
    if {![array size picked]} {
        break
    }
    set slew_over [eco_slew_pins]
}
utl::info FLW 952 "eco: $slew_swaps drivers made SLVT for slew, [llength [eco_slew_pins]] pins left over the limit"

# ----------------------------------------------------------------------------
# Slew and load: a larger driver in the free sites beside it
# ----------------------------------------------------------------------------
# Run t19's tree builder put the clock gates of two u_pair_out lane 0 entries
# beside their registers at the north edge, 127 um from the INVx1 cells that
# drive their enables and 180 um from their BUFx12 clock buffer. Those nets
# ended at 599 ps and 331 ps at SS, and an INVx1 output at 47.0 fF against
# 46.08 fF, which no threshold swap reaches. The driver of a net still over
# the slew limit, or itself over its load limit, takes the narrowest wider
# cell of its family at the fast threshold that brings every pin of the net
# under KMAP_ECO_SIZE_SHARE of the slew limit and within its load limit, and
# whose width fits in the free sites to its right in its row, so no other cell
# moves. Its pins change, so eco_route.tcl routes its nets again.

proc eco_capacitance_pins {} {
    set pins {}
    set file $::env(REPORTS_DIR)/5_4_eco_capacitance.rpt
    report_check_types -max_capacitance -violators > $file
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 947 "eco: unparsed capacitance report line: $line"
        }
    }
    close $stream
    return [lsort -unique $pins]
}

proc eco_usable {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

# Wider cells of a driver's family at the fast threshold, narrowest first
proc eco_wider {master} {
    if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family]} {
        return {}
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set found {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$::env(KMAP_SLVT_SUFFIX)] {
        set name [get_name $cell]
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate ne "NULL" && [$candidate getWidth] > $width && [eco_usable $name]
                && [regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_" $name]} {
            lappend found [list [$candidate getWidth] $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

# Free width to the right of an instance, up to its row's end
proc eco_free_width {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set limit 1e18
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] <= [$box yMin] && [$rbox yMax] >= [$box yMax] && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
            set limit [$rbox xMax]
        }
    }
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMax] > [$box xMin]
                && [$obox xMin] < $limit} {
            set limit [expr {min($limit, max([$obox xMin], [$box xMax]))}]
        }
    }
    return [expr {$limit - [$box xMin]}]
}

# Pins of a driver's net that are over the size share of the slew limit, or
# over their load limit
proc eco_net_over {driver share} {
    set net  [get_nets -of_objects $driver]
    set pins [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]
    set over {}
    foreach name [concat [eco_slew_pins $share] [eco_capacitance_pins]] {
        if {$name in $pins} {
            lappend over $name
        }
    }
    return [lsort -unique $over]
}

set size_share $::env(KMAP_ECO_SIZE_SHARE)
array set sized_cells {}
set drivers {}
foreach name [concat [eco_slew_pins] [eco_capacitance_pins]] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name $driver]
    }
}
foreach name [lsort -unique $drivers] {
    set driver [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(ICG|DHL|DLL|ASYNC_DFF|DFF|SDF)} $master] || [get_property $cell ref_name] eq "kmap_bank"} {
        continue
    }
    set inst  [sta::sta_to_db_inst $cell]
    set free  [eco_free_width $inst]
    set chosen ""
    foreach wider [eco_wider $master] {
        if {[[[ord::get_db] findMaster $wider] getWidth] > $free} {
            break
        }
        replace_cell $cell [lindex [get_lib_cells */$wider] 0]
        set chosen $wider
        if {[eco_net_over $driver $size_share] eq {}} {
            break
        }
    }
    if {$chosen eq ""} {
        utl::warn FLW 946 "eco: $name has no wider cell within its [expr {$free / double($dbu)}] um of free sites"
        continue
    }
    set sized_cells([$inst getName]) $master
    utl::info FLW 945 [format "eco: %s sized from %s to %s, %d pins of its net left over %d%% of the slew limit or the load limit" \
        [get_full_name $cell] $master $chosen [llength [eco_net_over $driver $size_share]] [expr {round(100 * $size_share)}]]
}
utl::info FLW 944 "eco: [array size sized_cells] drivers sized in place, [llength [eco_slew_pins]] pins over the slew limit and [llength [eco_capacitance_pins]] over the load limit"
kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)

# Hold again, for the paths that the setup swaps made faster
eco_hold
utl::info FLW 967 "eco: $hold_swaps cells slowed to RVT for hold, $register_swaps of them registers"
utl::info FLW 977 "eco: $register_reverts registers put back to their threshold after a hold swap, for setup"

# ----------------------------------------------------------------------------
# Hold from a partition's outputs: slower threshold on its own clock feed
# ----------------------------------------------------------------------------
# A hold miss launched by a partition, whose hold buffer and capturing register
# are RVT already, has no data cell left to slow. Run kmap-t14 signed off at
# -0.24 ps of hold at FF from u_bank1/res_key[29] through an RVT BUFx2 into
# the RVT register u_slot_alloc.g_flag[1].g_far.transfer_key[29], whose clock
# arrives 161 ps after the partition's clock pin there. The buffers that drive
# only the partition's clock pin (its feed back to the first buffer with
# another load) then become RVT: the partition's clock, and so every output,
# comes later, while its inputs lose hold and its outputs setup by as much.
# On run t14's routed top, the three LVT BUFx4 of u_bank1's feed made RVT took
# that path from -0.24 to +7.6 ps at FF on the sign-off's parasitics and
# derates, its inputs' worst hold at FF from 53.7 to 44.8 ps, and its
# outputs' worst setup at SS from 243.5 to 215.1 ps (its inputs' setup gained,
# from 114.8 to 140.1 ps). A feed is kept only if the partition's inputs keep
# the hold margin at every corner and its outputs the guard's setup slack at
# the setup corner; otherwise it goes back to its threshold.
proc eco_feed_cells {partition} {
    set cells {}
    set pin [get_pins [get_full_name $partition]/clk]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $drivers]
        if {![regexp {^BUFx} [get_property $cell ref_name]]} {
            break
        }
        lappend cells $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $cells
}
proc eco_partition_slack {partition} {
    set inputs  [get_pins -of_objects $partition -filter "direction == input"]
    set outputs [get_pins -of_objects $partition -filter "direction == output"]
    set hold 1e9
    foreach corner $::eco_corners {
        set path [lindex [find_timing_paths -path_delay min {*}[expr {$corner eq "" ? "" : "-corner $corner"}] \
                              -to $inputs -group_path_count 1] 0]
        if {$path ne ""} {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    set path [lindex [find_timing_paths -path_delay max {*}[expr {$::setup_corner eq "" ? "" : "-corner $::setup_corner"}] \
                          -through $outputs -group_path_count 1] 0]
    set setup [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    return [list $hold $setup]
}
# The partitions are read from every path before any swap, since a swap
# invalidates the paths found
set feed_partitions {}
foreach corner $eco_corners {
    foreach path [find_timing_paths -path_delay min {*}[expr {$corner eq "" ? "" : "-corner $corner"}] \
                      -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            set cell [get_cells -of_objects $start]
            if {[get_property $cell ref_name] eq "kmap_bank"} {
                lappend feed_partitions [get_full_name $cell]
            }
        }
    }
}
set feed_swaps 0
foreach name [lsort -unique $feed_partitions] {
    set partition [get_cells $name]
    set changed {}
    foreach cell [eco_feed_cells $partition] {
        set master [get_property $cell ref_name]
        set twin [eco_twin $master R]
        if {$twin ne ""} {
            lappend changed [list $cell $master]
            replace_cell $cell $twin
        }
    }
    lassign [eco_partition_slack $partition] hold setup
    if {$changed ne {} && ($hold < $margin || $setup < $guard)} {
        foreach entry $changed {
            lassign $entry cell master
            replace_cell $cell $master
        }
        utl::info FLW 974 [format "eco: %s's clock feed keeps its threshold: inputs' hold %.1f ps, outputs' setup %.1f ps" \
                               $name $hold $setup]
        continue
    }
    incr feed_swaps [llength $changed]
    utl::info FLW 975 [format "eco: %d buffers of %s's clock feed made RVT for hold; inputs' hold %.1f ps, outputs' setup %.1f ps" \
                           [llength $changed] $name $hold $setup]
}
utl::info FLW 976 "eco: $feed_swaps clock-feed buffers of partitions made RVT for hold from their outputs"


# A swap moves nothing and keeps every cell's family, and a sized driver
# keeps its origin
set moved 0
foreach before $boxes_before after [eco_boxes] {
    if {$before ne $after && !([info exists sized_cells([lindex $after 0])]
                               && [lrange $before 0 2] eq [lrange $after 0 2] && [lindex $before 5] eq [lindex $after 5])} {
        incr moved
    }
}
set swaps 0
foreach before $masters_before after [eco_masters] inst [$block getInsts] {
    if {$before ne $after && ![info exists sized_cells([$inst getName])]} {
        incr swaps
        if {[regsub {_(L|R|SL)$} $before ""] ne [regsub {_(L|R|SL)$} $after ""]} {
            utl::error FLW 968 "eco: $before became $after, which is not a threshold swap"
        }
    }
}
if {$moved} {
    utl::error FLW 969 "eco: $moved instances moved or changed size"
}
utl::info FLW 964 "eco: $swaps threshold swaps and [array size sized_cells] drivers sized in place, no instance moved"

eco_report swapped

# The swaps as a script
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
puts $stream "# Threshold swaps and sized drivers of the top's post-route ECO, written by flow/kmap/eco.tcl"
foreach inst [$block getInsts] before $masters_before {
    set after [[$inst getMaster] getName]
    if {$after ne $before} {
        puts $stream [list [expr {[info exists sized_cells([$inst getName])] ? "kmap_eco_size" : "kmap_eco_swap"}] \
                          [$inst getName] $before $after]
    }
}
close $stream

