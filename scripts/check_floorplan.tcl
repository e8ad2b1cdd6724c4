# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ============================================================================
# Environment: LEVEL (kmap_bank or kmap), ODB, STAGE (floorplan or placed),
# the flow's settings UTILIZATION, MIN_LAYER, MAX_LAYER, HALO_UM, and SCAN
# (required or optional).
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl

# Targets
set utilization_target  53.0
set utilization_band    3.0
set bank_channel_um     12.0
set channel_max_um      12.0
set chain_max_flops     1200
set layer_top           {kmap_bank M6 kmap M7}
set chain_count         {kmap_bank 4 kmap 44}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "check_floorplan: $text"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

foreach name {LEVEL ODB STAGE UTILIZATION MIN_LAYER MAX_LAYER HALO_UM SCAN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
if {![dict exists $layer_top $level]} {
    puts "check_floorplan: FAIL, unknown level $level"
    exit 1
}
if {![file exists $::env(ODB)]} {
    puts "check_floorplan: FAIL, no database at $::env(ODB) (the level has not been placed)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Instances by kind
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}

# ============================================================================
# Utilization at the start
# ============================================================================

if {$level eq "kmap_bank"} {
    if {abs($::env(UTILIZATION) - $utilization_target) > 0.01} {
        fault "the flow starts at $::env(UTILIZATION)% utilization, the target is $utilization_target%"
    }
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set measured  [expr {100.0 * $area / $core_area}]
    puts [format "utilization    %.1f%% (cells and macros over %.0f um2 of core)" $measured $core_area]
    if {abs($measured - $utilization_target) > $utilization_band} {
        fault [format "utilization is %.1f%%, not within %.0f points of %.0f%%" $measured $utilization_band $utilization_target]
    }
}

# ============================================================================
# Macros
# ============================================================================

proc by_x {one two} {
    return [expr {[[$one getBBox] xMin] - [[$two getBBox] xMin]}]
}

if {$level eq "kmap_bank"} {
    # SRAMs: two facing pairs (MY, R0) along the north edge
    set srams [lsort -command by_x $macros]
    if {[llength $srams] != 4} {
        fault "[llength $srams] macros, four SRAMs expected"
    } else {
        set orients {}
        foreach sram $srams {
            lappend orients [$sram getOrient]
            set box [$sram getBBox]
            if {[um [expr {[$core yMax] - [$box yMax]}]] > $::env(HALO_UM) + 1.0 || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
                fault "SRAM [$sram getName] is not along the north edge"
            }
        }
        puts "SRAMs          [join $orients { }] from west to east"
        if {$orients ne {MY R0 MY R0}} {
            fault "SRAM orientations are $orients, not MY R0 MY R0"
        }
        foreach {west east} $srams {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            puts [format "pair channel   %.2f um between %s and %s" $gap [$west getName] [$east getName]]
            if {abs($gap - $bank_channel_um) > 1.0} {
                fault [format "channel between %s and %s is %.2f um, planned %.0f" [$west getName] [$east getName] $gap $bank_channel_um]
            }
        }
    }
} else {
    # Partitions: bank 2c north (R0), bank 2c+1 south (MX), column c from west
    if {[llength $macros] != 8} {
        fault "[llength $macros] partitions, eight expected"
    }
    set columns {}
    foreach bank $macros {
        if {![regexp {u_bank([0-7])$} [$bank getName] -> index]} {
            fault "macro [$bank getName] is not a bank"
            continue
        }
        set box [$bank getBBox]
        set row [expr {$index % 2 ? "south" : "north"}]
        set expected [expr {$index % 2 ? "MX" : "R0"}]
        if {[$bank getOrient] ne $expected} {
            fault "[$bank getName] is [$bank getOrient], the $row row is $expected"
        }
        if {$row eq "south" && [$box yMin] != [$core yMin]} {
            fault "[$bank getName] does not abut the south edge of the core"
        }
        if {$row eq "north" && [$box yMin] <= ([$core yMin] + [$core yMax]) / 2} {
            fault "[$bank getName] is not in the north row"
        }
        dict lappend columns [expr {$index / 2}] $bank
    }
    for {set column 0} {$column < 4} {incr column} {
        if {![dict exists $columns $column] || [llength [dict get $columns $column]] != 2} {
            continue
        }
        lassign [dict get $columns $column] north south
        if {[[$north getBBox] xMin] != [[$south getBBox] xMin]} {
            fault "column $column: [$north getName] and [$south getName] are not aligned"
        }
        if {$column > 0 && [dict exists $columns [expr {$column - 1}]]} {
            set previous [lindex [dict get $columns [expr {$column - 1}]] 0]
            set gap [um [expr {[[$north getBBox] xMin] - [[$previous getBBox] xMax]}]]
            puts [format "channel        %.2f um west of column %d" $gap $column]
            if {$gap > $channel_max_um || $gap < 0} {
                fault [format "channel west of column %d is %.2f um, at most %.0f allowed" $column $gap $channel_max_um]
            }
        }
    }
}

# Keep-outs: no standard cell within the halo of a macro
# Cells are judged only once legalized, because the floorplan leaves tie cells at provisional places.
set halo [ord::microns_to_dbu $::env(HALO_UM)]
if {$::env(HALO_UM) <= 0} {
    fault "the flow sets no macro halo"
}
set intruders 0
foreach inst $cells {
    if {$::env(STAGE) ne "placed" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fault "cell [$inst getName] lies within the keep-out of [$macro getName]"
            }
            break
        }
    }
}
puts "keep-outs      $::env(HALO_UM) um around [llength $macros] macros, $intruders cells inside"

# ============================================================================
# Pins
# ============================================================================

proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc side_of {place} {
    global die
    lassign $place x0 y0 x1 y1
    if {$y1 >= [$die yMax]} { return north }
    if {$y0 <= [$die yMin]} { return south }
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    return inside
}

# Expected side of each port
proc expected_side {level name} {
    if {$level eq "kmap_bank"} {
        return south
    }
    if {[regexp {^(pair_|coord_|vox_)} $name]} {
        return north
    }
    return west
}

set north {}
set max_number [string range $::env(MAX_LAYER) 1 end]
set max_allowed [string range [dict get $layer_top $level] 1 end]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq {}} {
        fault "port $name has no pin"
        continue
    }
    set side [side_of $place]
    if {$side ne [expected_side $level $name]} {
        fault "port $name is on the $side side, not [expected_side $level $name]"
    }
    set layer [lindex $place 4]
    if {[string range $layer 1 end] > $max_allowed} {
        fault "port $name is on $layer, above [dict get $layer_top $level]"
    }
    if {$level eq "kmap_bank" && $layer ne "M5"} {
        fault "port $name is on $layer, partition pins are on M5"
    }
    if {$side eq "north"} {
        lappend north [list [lindex $place 0] $name]
    }
    if {$level eq "kmap_bank" && $name eq "clk"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set offset [um [expr {abs(([lindex $place 0] + [lindex $place 2]) / 2.0 - $middle)}]]
        puts [format "clk pin        %.2f um from the middle of the south edge" $offset]
        if {$offset > 0.1 * [um [$die dx]]} {
            fault "clk is not in the middle of the pin edge"
        }
    }
}

# North order: lanes 0 to 7 (in_index, out_slot, offset, valid), pair_ready,
# the coordinate stream, then the voxel input, each field LSB first
proc bits {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

if {$level eq "kmap"} {
    set expected {}
    for {set lane 0} {$lane < 8} {incr lane} {
        foreach {field width} {pair_in_index 17 pair_out_slot 17 pair_offset 5} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend expected "$field\[[expr {$lane * $width + $bit}]\]"
            }
        }
        lappend expected "pair_valid\[$lane\]"
    }
    lappend expected pair_ready coord_valid coord_ready {*}[bits coord_key 30] {*}[bits coord_slot 17]
    lappend expected vox_valid vox_ready {*}[bits vox_coord 30] {*}[bits vox_index 17]
    set placed {}
    foreach entry [lsort -integer -index 0 $north] {
        lappend placed [lindex $entry 1]
    }
    puts "north pins     [llength $placed] placed, [llength $expected] planned"
    if {$placed ne $expected} {
        for {set i 0} {$i < [llength $expected]} {incr i} {
            if {[lindex $placed $i] ne [lindex $expected $i]} {
                fault "north pin [expr {$i + 1}] from the west is [lindex $placed $i], planned [lindex $expected $i]"
                break
            }
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

puts "layers         $::env(MIN_LAYER) to $::env(MAX_LAYER)"
if {$::env(MAX_LAYER) ne [dict get $layer_top $level]} {
    fault "the flow routes signals up to $::env(MAX_LAYER), the target is [dict get $layer_top $level]"
}
if {[string range $::env(MIN_LAYER) 1 end] < 1 || [string range $::env(MIN_LAYER) 1 end] > $max_number} {
    fault "bottom routing layer $::env(MIN_LAYER) is out of range"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[string range [[$shape getTechLayer] getName] 1 end] > $max_allowed} {
            fault "net [$net getName] is routed above [dict get $layer_top $level]"
            break
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_scan_flop {inst} {
    return [string match "SDF*" [[$inst getMaster] getName]]
}

# Whether a net reaches a scan input or a scan_out port through buffers
proc reaches_chain {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set pin  [[$load getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
            return 1
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [[[$load getInst] getMaster] getName]]} {
            if {[reaches_chain [output_net [$load getInst]] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Next element of a chain on a net: a scan input, a block's scan input, a
# scan_out port, or a buffer, inverter or lockup latch that the chain passes
proc next_on {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [is_scan_flop $inst]) || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list bterm $bterm]
        }
    }
    # A chain's last net can also feed repair buffers of the function, so a
    # buffer that leads, through at most twelve more, to a scan input or a
    # scan_out port comes first. Four, the first depth, lost one chain and
    # 224 of 12,985 flops on top run t12, whose placement repairs the nets
    # that legalization stretched and so puts more repeaters on a long
    # register output; the chains shift whole in the final netlist
    # (scan_shift_sim), and twelve finds all 44 in the placed database.
    set passes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
            lappend passes $iterm
        }
    }
    foreach iterm $passes {
        if {[reaches_chain [output_net [$iterm getInst]] 12]} {
            return [list iterm $iterm]
        }
    }
    if {[llength $passes]} {
        return [list iterm [lindex $passes 0]]
    }
    return {}
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set net "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return "unknown"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
# Chains that reach one of this level's own scan flops; the partitions'
# chains pass through the top in the RTL and do not count here.
set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set next [next_on [$bterm getNet]]
        if {[llength $next] && [lindex $next 0] eq "iterm" && ![[[[lindex $next 1] getInst] getMaster] isBlock]} {
            incr stitched
        }
    }
}

if {!$scan_flops || !$stitched} {
    puts "scan           $scan_flops scan flops, $stitched chains stitched"
    if {$::env(SCAN) eq "required"} {
        fault "scan chains are not stitched"
    }
} else {
    set on_chain 0
    set chains   0
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            lappend inputs [$bterm getName]
        }
    }
    foreach name [lsort -dictionary $inputs] {
        incr chains
        set bterm  [$block findBTerm $name]
        set net    [$bterm getNet]
        set flops  0
        set ended  ""
        set clocks {}
        for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
            set next [next_on $net]
            if {![llength $next]} {
                break
            }
            lassign $next kind next
            if {$kind eq "bterm"} {
                set ended [$next getName]
                break
            }
            set inst [$next getInst]
            if {[[$inst getMaster] isBlock]} {
                regexp {\[(\d+)\]} [[$next getMTerm] getName] -> bit
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
                continue
            }
            if {[is_scan_flop $inst]} {
                incr flops
                if {[regexp -nocase {reset_sync} [$inst getName]]} {
                    fault "chain $name passes reset synchronizer flop [$inst getName]"
                }
                dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
            }
            set net [output_net $inst]
        }
        incr on_chain $flops
        if {$ended eq ""} {
            fault "chain from $name does not reach a scan_out port"
        } elseif {$flops > $chain_max_flops} {
            fault "chain from $name holds $flops flops, at most $chain_max_flops"
        }
        if {[dict size $clocks] > 1} {
            fault "chain from $name mixes clock domains [dict keys $clocks]"
        }
    }
    puts "scan           $chains chains, $on_chain of $scan_flops scan flops on them"
    if {$chains != [dict get $chain_count $level]} {
        fault "$chains scan chains, [dict get $chain_count $level] planned"
    }
    if {$on_chain != $scan_flops} {
        fault "[expr {$scan_flops - $on_chain}] scan flops are on no chain"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
    puts "check_floorplan: FAIL, [llength $faults] faults in $level"
    exit 1
}
puts "check_floorplan: PASS, $level"
