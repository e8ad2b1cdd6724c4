# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# Plain flop to scan twin
# Only DFFHQN cells are taken: the dont-use list leaves synthesis no other
# plain flop with a scan twin, and cells named in exclude (reset synchronizers)
# stay plain.
proc kmap_scan_swap {scan_enable {exclude {}}} {
    set db         [ord::get_db]
    set block      [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        utl::error FLW 901 "scan: no net $scan_enable"
    }

    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}_plain
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach pin {D CLK QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        incr swapped
    }

    set plain {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
    }
    if {[llength $plain] > $kept} {
        utl::error FLW 902 "scan: flops left without a scan twin: [lrange $plain 0 9]"
    }
    utl::info FLW 903 "scan: $swapped flops swapped to SDFH, $kept kept plain"
}

# Net inside a port, past its port buffer
# A scan input is unread until the chains are stitched, so port buffering left
# it bare (scan_in[42] met logic at sign-off). Such a port gets one of
# buffer_master at its pin, and any load moves behind it.
proc kmap_scan_port_net {bterm buffer_master} {
    set block [ord::get_db_block]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
            return [[$inst findITerm Y] getNet]
        }
    }

    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        utl::error FLW 906 "scan: no buffer master $buffer_master"
    }
    set name   [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master ${name}buffer]
    set inner  [odb::dbNet_create $block ${name}inner]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 907 "scan: [$bterm getName] gets port buffer ${name}buffer"
    return $inner
}

# Input of the output port's buffer, freed from the tie that drives it in RTL
# A port that placement left without a buffer gets one of buffer_master at its
# pin. The tie keeps the port's original net, and that net keeps the port's
# name in the written netlist, where the tie would drive the port beside the
# chain, so tie and net go once nothing else reads them.
proc kmap_scan_port_sink {bterm buffer_master} {
    set block [ord::get_db_block]
    set net   [$bterm getNet]
    set input NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
        }
    }

    if {$input ne "NULL"} {
        set tie_net [$input getNet]
        $input disconnect
    } else {
        set tie_net $net
        $bterm disconnect
        set master [[ord::get_db] findMaster $buffer_master]
        if {$master eq "NULL"} {
            utl::error FLW 906 "scan: no buffer master $buffer_master"
        }
        set name   [regsub -all {[][]} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $master ${name}buffer]
        set output [odb::dbNet_create $block ${name}port]
        $bterm connect $output
        [$buffer findITerm Y] connect $output
        lassign [$bterm getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
    }

    set ties  {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
    return $input
}

# Chains by location
# The flops are cut into vertical slices of equal count, one chain each, and a
# chain runs up its slice in bands, turning at every band to keep the wires short.
proc kmap_scan_stitch {chains max_length band_um buffer_master {in_port scan_in} {out_port scan_out}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set count [llength $flops]
    if {$count > $chains * $max_length} {
        utl::error FLW 904 "scan: $count flops exceed $chains chains of $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    set band  [expr {round($band_um * $dbu)}]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stop  [expr {($chain + 1) * $count / $chains}]
        set slice [lrange $flops $start [expr {$stop - 1}]]
        set start $stop

        set ordered {}
        foreach flop $slice {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        set previous [kmap_scan_port_net [$block findBTerm "${in_port}\[$chain\]"] $buffer_master]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        [kmap_scan_port_sink [$block findBTerm "${out_port}\[$chain\]"] $buffer_master] connect $previous
        utl::info FLW 905 "scan: chain $chain holds [llength $ordered] flops"
    }
}
