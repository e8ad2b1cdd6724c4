# ============================================================================
# scan.tcl  Top scan swap and chains by clock domain
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

# Scan twins, synchronizers plain
# kmap_scan_swap counts only the DFFHQN cells that it leaves out as kept, so
# the synchronizers' asynchronous flops stop it with FLW-0902 once every swap
# is done. That message is caught here and the check is made again over every
# plain flop, each of which must match a pattern of the list.
proc kmap_top_scan_swap {scan_enable plain_patterns} {
    suppress_message FLW 902
    set failed [catch {kmap_scan_swap $scan_enable $plain_patterns} message]
    unsuppress_message FLW 902
    if {$failed && $message ne "FLW-0902"} {
        error $message
    }

    set plain 0
    set scan  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name]} {
            incr scan
        }
        if {![regexp {^(DFF|ASYNC_DFF)} $master_name]} {
            continue
        }
        set name [$inst getName]
        set listed 0
        foreach pattern $plain_patterns {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            utl::error FLW 991 "scan: $name ($master_name) has no scan twin"
        }
        incr plain
    }
    utl::info FLW 992 "scan: $scan scan flops, $plain synchronizer flops kept plain"
}

# Chains of one clock domain
# The flops of the clock are cut into vertical slices of equal count, and each
# chain runs up its slice in bands, turning at every band. A chain never ends
# on a synchronizer's first stage, whose output would then reach a port: the
# last flop that is not one is moved to the end.
proc kmap_top_scan_chains {clock first_chain chains max_length band_um first_stage_pattern port_buffer} {
    set block [ord::get_db_block]
    set band  [expr {round($band_um * [$block getDbUnitsPerMicron])}]

    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set count [llength $flops]
    if {$count == 0} {
        utl::error FLW 993 "scan: no scan flop on clock $clock"
    }
    if {$count > $chains * $max_length} {
        utl::error FLW 994 "scan: $count flops on $clock exceed $chains chains of $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    set start 0
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        set stop  [expr {($index + 1) * $count / $chains}]
        set ordered {}
        foreach flop [lrange $flops $start [expr {$stop - 1}]] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set start $stop
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        set names {}
        foreach flop $ordered {
            lappend names [[lindex $flop 0] getName]
        }
        if {[string match $first_stage_pattern [lindex $names end]]} {
            set last [llength $names]
            while {$last > 0 && [string match $first_stage_pattern [lindex $names [expr {$last - 1}]]]} {
                incr last -1
            }
            if {$last == 0} {
                utl::error FLW 995 "scan: chain $chain holds synchronizer first stages only"
            }
            set moved [lindex $ordered [expr {$last - 1}]]
            set ordered [lreplace $ordered [expr {$last - 1}] [expr {$last - 1}]]
            lappend ordered $moved
        }

        set previous [kmap_scan_port_net [$block findBTerm "scan_in\[$chain\]"] $port_buffer]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        [kmap_scan_port_sink [$block findBTerm "scan_out\[$chain\]"] $port_buffer] connect $previous
        utl::info FLW 996 "scan: chain $chain on $clock holds [llength $ordered] flops, last [[lindex $ordered end 0] getName]"
    }
}

# Synchronizer first stages
proc kmap_top_first_stages {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 997 "scan: no synchronizer first stage matches $pattern"
    }
    utl::info FLW 998 "scan: $count synchronizer first stages kept off the chain ends"
}
