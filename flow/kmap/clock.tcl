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
# pin, so the pin joins the tree net whose driver arrives that much ahead of
# the mean arrival at the top's registers. A twin of that driver, beside it
# and on the same input, takes the pin, so the partition's wire stays off the
# registers' net. Of the nets within 10 ps of the best arrival the nearest is
# taken, to keep that wire short.
proc kmap_top_bank_clocks_join {clock corner liberty clock_pin} {
    set block     [ord::get_db_block]
    set insertion [kmap_top_view_insertion $liberty $clock_pin]
    set mean      [mean_clock_arrival $clock $corner]
    set target    [expr {$mean - $insertion}]
    utl::info FLW 953 [format "clock: %s mean register arrival %.1f ps, partition insertion %.1f ps, target %.1f ps" \
        $clock $mean $insertion $target]

    set candidates {}
    foreach net [kmap_top_tree_nets $clock] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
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

    foreach entry $::kmap_macro_clocks {
        lassign $entry name root
        set iterm [[$block findInst $name] findITerm $clock_pin]
        lassign [$iterm getAvgXY] found x y
        set best_error 1e9
        foreach candidate $candidates {
            set best_error [expr {min($best_error, abs([lindex $candidate 1] - $target))}]
        }
        set best {}
        set distance 1e18
        foreach candidate $candidates {
            lassign $candidate driver arrival cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {abs($arrival - $target) <= $best_error + 10.0 && $d < $distance} {
                set distance $d
                set best $candidate
            }
        }
        lassign $best driver arrival

        set source    [$driver getInst]
        set twin_name [regsub -all {[^A-Za-z0-9_]+} $name _]_clock
        set twin      [odb::dbInst_create $block [$source getMaster] $twin_name]
        set twin_net  [odb::dbNet_create $block ${twin_name}_net]
        $twin_net setSigType CLOCK
        foreach source_iterm [$source getITerms] {
            set net [$source_iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$source_iterm getMTerm] getName]
            if {[$source_iterm isOutputSignal]} {
                [$twin findITerm $pin] connect $twin_net
            } else {
                [$twin findITerm $pin] connect $net
            }
        }
        $iterm connect $twin_net
        lassign [$source getLocation] sx sy
        $twin setLocation $sx $sy
        $twin setPlacementStatus PLACED
        utl::info FLW 955 [format "clock: %s/%s on %s, a twin of %s (%.1f ps), %.1f um away" $name $clock_pin \
            $twin_name [$source getName] $arrival [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
}
