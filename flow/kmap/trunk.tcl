# ============================================================================
# trunk.tcl  Designed trunk of the core clock, taps by zone and their balance
# ============================================================================
# The tree builder centres one tree on the middle of the spine, which left
# the strips at the ends and the north edge 60 to 120 ps late (run kmap-t1).
# Here the registers are grouped into zones: eight half columns of the spine,
# the north strip above each column, and the west and east strips. The clock
# gates of each zone form a zone of their own, so that the balance below pads
# the plain registers to the later arrival behind the gates, where one tap for
# both left the gated storage a gate's delay late. Each zone gets a tap buffer
# at its registers' centre. A
# binary trunk joins the taps, split by position and buffered every
# KMAP_TRUNK_STEP um, entering on the west edge at the port; wires into the
# north strip run up the channel nearest to their tap. The tree builder then
# builds a tree under each tap only, and after it each tap is padded with
# buffers until the zones' mean register arrivals agree.

# Zone of a point (um)
proc kmap_trunk_zone {x y} {
    set bank     [[ord::get_db] findMaster kmap_bank]
    set width    [ord::dbu_to_microns [$bank getWidth]]
    set height   [ord::dbu_to_microns [$bank getHeight]]
    set west     $::env(KMAP_WEST_STRIP)
    set pitch    $::env(KMAP_COLUMN_PITCH)
    set spine    $::env(KMAP_SPINE_HEIGHT)
    set east     [expr {$west + 3 * $pitch + $width}]
    if {$y >= 2 * $height + $spine} {
        set column [expr {min(3, max(0, int(floor(($x - $west) / $pitch))))}]
        return north$column
    }
    if {$x < $west} {
        return west
    }
    if {$x >= $east} {
        return east
    }
    set place  [expr {($x - $west) / $pitch}]
    set column [expr {min(3, int(floor($place)))}]
    set half   [expr {($place - $column) < 0.5 ? "a" : "b"}]
    return spine$column$half
}

# Vertical corridors (um): the middle of each channel and of both strips
proc kmap_trunk_corridors {} {
    set bank   [[ord::get_db] findMaster kmap_bank]
    set width  [ord::dbu_to_microns [$bank getWidth]]
    set west   $::env(KMAP_WEST_STRIP)
    set pitch  $::env(KMAP_COLUMN_PITCH)
    set die    [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set east   [expr {$west + 3 * $pitch + $width}]
    set list   [list [expr {$west / 2}] [expr {($east + $die) / 2}]]
    for {set column 0} {$column < 3} {incr column} {
        lappend list [expr {$west + $column * $pitch + $width + ($pitch - $width) / 2}]
    }
    return $list
}

proc kmap_trunk_spine_y {} {
    set height [ord::dbu_to_microns [[[ord::get_db] findMaster kmap_bank] getHeight]]
    return [expr {$height + $::env(KMAP_SPINE_HEIGHT) / 2}]
}

# A placed buffer (um), with its output on a new net of the clock
proc kmap_trunk_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr ::kmap_trunk_count
    return $inst
}

# Path of a trunk wire: along the spine, and through a corridor to a tap in
# the north strip
proc kmap_trunk_path {from to north} {
    lassign $from x0 y0
    lassign $to   x1 y1
    if {$north} {
        set best 1e9
        foreach c [kmap_trunk_corridors] {
            if {abs($c - $x1) < $best} {
                set best     [expr {abs($c - $x1)}]
                set corridor $c
            }
        }
        return [list [list $x0 $y0] [list $corridor $y0] [list $corridor $y1] [list $x1 $y1]]
    }
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
}

# Join a driver's net to a load pin along a path, with a repeater every step
proc kmap_trunk_wire {driver_net load_iterm path master step name} {
    set net    $driver_net
    set travel 0.0
    set index  0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a xa ya
        lassign $b xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        set at     [expr {$step - $travel}]
        while {$at < $length - 0.5 * $step} {
            set f [expr {$at / $length}]
            set inst [kmap_trunk_buffer ${name}_r$index $master \
                [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
            [$inst findITerm A] connect $net
            set net [[$inst findITerm Y] getNet]
            incr index
            set at [expr {$at + $step}]
        }
        set travel [expr {$length - ($at - $step)}]
    }
    $load_iterm connect $net
}

# Build the trunk: node is {name x y north iterm height}, height counting
# the branches down to the taps. Each branch is kept in ::kmap_trunk_branch_list
# as {name x y height}.
proc kmap_trunk_join {nodes master step} {
    if {[llength $nodes] == 1} {
        return [lindex $nodes 0]
    }
    set nodes [lsort -real -index 1 $nodes]
    set half  [expr {([llength $nodes] + 1) / 2}]
    set left  [kmap_trunk_join [lrange $nodes 0 [expr {$half - 1}]] $master $step]
    set right [kmap_trunk_join [lrange $nodes $half end] $master $step]
    set x     [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    set y     [kmap_trunk_spine_y]
    set name  clk_trunk_b[incr ::kmap_trunk_branches]
    set inst  [kmap_trunk_buffer $name $master $x $y]
    set net   [[$inst findITerm Y] getNet]
    foreach child [list $left $right] {
        lassign $child child_name cx cy north iterm
        kmap_trunk_wire $net $iterm [kmap_trunk_path [list $x $y] [list $cx $cy] $north] \
            $master $step ${name}_[regsub -all {[^A-Za-z0-9]+} $child_name _]
    }
    set height [expr {1 + max([lindex $left 5], [lindex $right 5])}]
    lappend ::kmap_trunk_branch_list [list $name $x $y $height]
    return [list $name $x $y 0 [$inst findITerm A] $height]
}

# Name of a net that the tree builder is to build
# The tree builder finds no net whose name holds an escaped bracket
# (CTS-0056), as the nets behind the storage gates do, so such a net is
# renamed with plain characters.
proc kmap_trunk_root_name {net} {
    set name [$net getName]
    if {[regexp {[][\\]} $name]} {
        set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
        set name  $plain
        set index 0
        while {[[ord::get_db_block] findNet $name] ne "NULL"} {
            set name ${plain}_[incr index]
        }
        $net rename $name
    }
    return $name
}

# Taps and trunk of a clock; returns the nets that the tree builder is to
# build, the taps' nets and the gated nets behind the gates.
proc kmap_trunk_build {clock_port master step} {
    set block [ord::get_db_block]
    set ::kmap_trunk_count    0
    set ::kmap_trunk_branches 0
    set ::kmap_trunk_taps     {}
    set root  [[$block findBTerm $clock_port] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set zone [kmap_trunk_zone $x $y]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set zone ${zone}_gates
        }
        dict lappend sinks $zone [list $iterm $x $y]
    }

    # Taps at the centre of their registers
    set nodes {}
    set north {}
    set ::kmap_trunk_branch_list {}
    set roots {}
    dict for {zone members} $sinks {
        set sx 0.0
        set sy 0.0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set x    [expr {$sx / [llength $members]}]
        set y    [expr {$sy / [llength $members]}]
        set name clk_tap_$zone
        set tap  [kmap_trunk_buffer $name $master $x $y]
        set net  [[$tap findITerm Y] getNet]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend roots [$net getName]
        # Each gate's registers get their tree under the gate
        if {[string match *_gates $zone]} {
            foreach member $members {
                foreach iterm [[[lindex $member 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend roots [kmap_trunk_root_name [$iterm getNet]]
                    }
                }
            }
        }
        dict set ::kmap_trunk_taps $zone $name
        if {[string match north* $zone]} {
            lappend north [list $name $x $y 1 [$tap findITerm A] 0]
        } else {
            lappend nodes [list $name $x $y 0 [$tap findITerm A] 0]
        }
        utl::info FLW 960 [format "trunk: %-12s %5d sinks, tap at (%.1f, %.1f)" $zone [llength $members] $x $y]
    }

    # Trunk from the port over the taps of the spine and the strips
    set top [kmap_trunk_join $nodes $master $step]

    # North taps
    # The wire up a channel and along the north strip took as long as the
    # trunk below a branch two levels above the spine taps, and their local
    # trees are 50 ps shorter, so a north tap hangs on the root branch.
    set root_height [lindex $top 5]
    foreach node $north {
        lassign $node name x y is_north iterm
        set best 1e9
        foreach branch $::kmap_trunk_branch_list {
            lassign $branch branch_name bx by height
            if {$height == $root_height && abs($bx - $x) < $best} {
                set best   [expr {abs($bx - $x)}]
                set source $branch
            }
        }
        lassign $source branch_name bx by
        set net [[[$block findInst $branch_name] findITerm Y] getNet]
        kmap_trunk_wire $net $iterm [kmap_trunk_path [list $bx $by] [list $x $y] 1] \
            $master $step ${branch_name}_$name
        utl::info FLW 967 [format "trunk: %s on %s at x = %.1f" $name $branch_name $bx]
    }
    set bterm [$block findBTerm $clock_port]
    set bbox [$bterm getBBox]
    set px [ord::dbu_to_microns [$bbox xMin]]
    set py [ord::dbu_to_microns [$bbox yMin]]
    set entry [kmap_trunk_buffer clk_trunk_entry $master [expr {$px + 1.0}] $py]
    [$entry findITerm A] connect $root
    lassign $top top_name tx ty north iterm
    kmap_trunk_wire [[$entry findITerm Y] getNet] $iterm \
        [list [list $px $py] [list $tx $py] [list $tx $ty]] $master $step clk_trunk_root
    utl::info FLW 961 "trunk: $clock_port, [dict size $sinks] taps, $::kmap_trunk_count buffers"
    return $roots
}

# Registers under a tap: clock pins of sequential cells, through buffers,
# inverters and clock gates
proc kmap_trunk_registers {tap_name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $tap_name]
    set queue [list [[$inst findITerm Y] getNet]]
    set pins  {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$load getMaster] isSequential]} {
                lappend pins [$load getName]
            }
        }
    }
    return $pins
}

# Mean register arrival of each tap at a corner (ps)
proc kmap_trunk_means {clock corner} {
    lassign [::clock_arrival::measure $clock] name found means
    set pins {}
    dict for {pin corners} $found {
        dict set pins [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    }
    set means {}
    dict for {zone tap} $::kmap_trunk_taps {
        set sum   0.0
        set count 0
        foreach pin [kmap_trunk_registers $tap] {
            set inst $pin
            if {[dict exists $pins $inst $corner]} {
                set sum [expr {$sum + [dict get $pins $inst $corner]}]
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 962 "trunk: no timed register under $tap ([llength [kmap_trunk_registers $tap]]\
                registers, [dict size $pins] timed, first [lindex [dict keys $pins] 0])"
        }
        dict set means $zone [expr {[sta::time_sta_ui [expr {$sum / $count}]]}]
    }
    return $means
}

# Pad the early taps with buffers ahead of the tap until the means agree
# within tolerance; a few rounds, each measuring the delay a pad adds.
proc kmap_trunk_balance {clock corner pad_master rounds tolerance} {
    set block [ord::get_db_block]
    set unit  22.0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means  [kmap_trunk_means $clock $corner]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set padded 0
        dict for {zone mean} $means {
            set short [expr {$latest - $mean}]
            # Rounded down, but to the nearest pad in the last round
            set count [expr {int(floor($short / $unit + ($round == $rounds ? 0.5 : 0.0)))}]
            set tap_name [dict get $::kmap_trunk_taps $zone]
            set at [get_property [get_pins $tap_name/A] arrival_max_rise]
            utl::info FLW 963 [format "trunk: round %d %-12s tap input %.1f ps, mean %.1f ps, %.1f ps short, %d pads" \
                $round $zone $at $mean $short $count]
            if {$short <= $tolerance || $count == 0} {
                continue
            }
            set tap  [$block findInst [dict get $::kmap_trunk_taps $zone]]
            lassign [$tap getLocation] x y
            for {set i 0} {$i < $count} {incr i} {
                set index [incr ::kmap_trunk_pads]
                set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$tap getName]/A] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clk_pad_$index -net_name clk_pad_${index}_net]
                [[[sta::sta_to_db_inst $pad] findITerm Y] getNet] setSigType CLOCK
                incr padded
            }
        }
        if {$padded == 0} {
            break
        }
        # Measure a pad's delay from this round for the next
        estimate_parasitics -placement
        set after [kmap_trunk_means $clock $corner]
        set gain 0.0
        set n 0
        dict for {zone mean} $means {
            set added [expr {[dict get $after $zone] - $mean}]
            set pads  [expr {int(floor(($latest - $mean) / $unit + ($round == $rounds ? 0.5 : 0.0)))}]
            if {$pads > 0 && $latest - $mean > $tolerance} {
                set gain [expr {$gain + $added / $pads}]
                incr n
            }
        }
        if {$n > 0 && $gain / $n > 2.0} {
            set unit [expr {$gain / $n}]
        }
        utl::info FLW 964 [format "trunk: round %d, %d pads, %.1f ps a pad" $round $padded $unit]
    }
    set means [kmap_trunk_means $clock $corner]
    set values [dict values $means]
    utl::info FLW 965 [format "trunk: %s tap means %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
