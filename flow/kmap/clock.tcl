# ============================================================================
# clock.tcl  Partition clock pins joined where port registers balance
# ============================================================================

# Insertion delay of a partition view
# The midpoint of the clock tree path arcs of its clock pin, rising edge, in
# the Liberty's time unit (ps).
proc kmap_top_view_insertion {liberty clock_pin} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
        utl::error FLW 951 "clock: no pin $clock_pin in $liberty"
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp -start $start $pattern $text -> value]} {
            utl::error FLW 952 "clock: no $kind arc on $clock_pin in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Tree nets of a clock, from its port down through buffers and inverters
# Clock gates end the walk, because the registers behind them keep their own
# subtree.
proc kmap_top_tree_nets {clock_port} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm $clock_port] getNet]
    set nets  [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets  [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Partitions on the tree
# The partition's registers are clocked one insertion delay after its clock
# pin, so the pin must arrive that much ahead of the mean arrival at the top's
# registers. The pin is driven by a buffer of the trunk's size beside a tree
# driver and on the same input, so the partition's wire stays off the
# registers' net. The driver is chosen so that its arrival plus the delay of
# buffer and wire meets the target: of the drivers within 10 ps of the best
# arrival the nearest is taken, to keep that wire short. The delay of buffer
# and wire is first taken as 20 ps, then measured, and each pin that misses
# its target by more than 8 ps is moved once to a driver chosen with it.
proc kmap_top_bank_candidates {clock} {
    set candidates {}
    foreach net [kmap_top_tree_nets $clock] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [string match *_clock [[$driver getInst] getName]]} {
            continue
        }
        set pin     [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $driver $arrival $x $y]
    }
    if {![llength $candidates]} {
        utl::error FLW 954 "clock: no buffered net on the $clock tree"
    }
    return $candidates
}

proc kmap_top_bank_pick {candidates wanted x y} {
    set best_error 1e9
    foreach candidate $candidates {
        set best_error [expr {min($best_error, abs([lindex $candidate 1] - $wanted))}]
    }
    set best {}
    set distance 1e18
    foreach candidate $candidates {
        lassign $candidate driver arrival cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {abs($arrival - $wanted) <= $best_error + 10.0 && $d < $distance} {
            set distance $d
            set best $candidate
        }
    }
    return [list {*}$best $distance]
}

# Put the buffer beside the driver, on the driver's input net
proc kmap_top_bank_hang {twin driver} {
    set source [$driver getInst]
    foreach source_iterm [$source getITerms] {
        if {[$source_iterm isInputSignal] && [$source_iterm getNet] ne "NULL"} {
            set input [$twin findITerm A]
            $input disconnect
            $input connect [$source_iterm getNet]
        }
    }
    lassign [$source getLocation] sx sy
    $twin setLocation $sx $sy
    $twin setPlacementStatus PLACED
}

proc kmap_top_bank_clocks_join {clock corner liberty clock_pin master} {
    set block     [ord::get_db_block]
    set units     [expr {double([$block getDbUnitsPerMicron])}]
    set insertion [kmap_top_view_insertion $liberty $clock_pin]
    set mean      [mean_clock_arrival $clock $corner]
    set target    [expr {$mean - $insertion}]
    utl::info FLW 953 [format "clock: %s mean register arrival %.1f ps, partition insertion %.1f ps, target %.1f ps" \
        $clock $mean $insertion $target]

    set candidates [kmap_top_bank_candidates $clock]
    set twins {}
    foreach entry $::kmap_macro_clocks {
        lassign $entry name root
        set iterm [[$block findInst $name] findITerm $clock_pin]
        lassign [$iterm getAvgXY] found x y
        lassign [kmap_top_bank_pick $candidates [expr {$target - 20.0}] $x $y] driver arrival cx cy distance
        set twin_name [regsub -all {[^A-Za-z0-9_]+} $name _]_clock
        set twin      [odb::dbInst_create $block [[ord::get_db] findMaster $master] $twin_name]
        set twin_net  [odb::dbNet_create $block ${twin_name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm Y] connect $twin_net
        $iterm connect $twin_net
        kmap_top_bank_hang $twin $driver
        dict set twins $name [list $twin $driver $arrival $x $y]
        utl::info FLW 955 [format "clock: %s/%s on %s beside %s (%.1f ps), %.1f um away" $name $clock_pin \
            $twin_name [[$driver getInst] getName] $arrival [expr {$distance / $units}]]
    }

    # One correction from the measured delay of buffer and wire
    estimate_parasitics -placement
    dict for {name entry} $twins {
        lassign $entry twin driver arrival x y
        set pin_arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
        set added       [expr {$pin_arrival - $arrival}]
        if {abs($pin_arrival - $target) <= 8.0} {
            continue
        }
        lassign [kmap_top_bank_pick $candidates [expr {$target - $added}] $x $y] driver arrival cx cy distance
        kmap_top_bank_hang $twin $driver
        utl::info FLW 958 [format "clock: %s/%s arrived at %.1f ps, moved beside %s (%.1f ps, %.1f ps added), %.1f um away" \
            $name $clock_pin $pin_arrival [[$driver getInst] getName] $arrival $added [expr {$distance / $units}]]
    }
}
