# ============================================================================
# clock.tcl  SRAM clock pins off the tree builder, onto the register tree
# ============================================================================
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so their clock pins are lifted before the tree is
# built and joined to the leaf net of the nearest register afterwards.

proc kmap_macro_clocks_lift {clock_pin} {
    set ::kmap_macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::kmap_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    utl::info FLW 931 "clock: [llength $::kmap_macro_clocks] SRAM clock pins lifted"
}

# Each SRAM gets a twin of the leaf driver nearest its clock pin, fed from the
# same net, so the SRAM clock arrives with the registers' and its pin load and
# wire stay off the registers' leaf net. The twin is of twin_master, because a
# copy of the leaf driver brought the SRAM clock 21 ps after the registers' mean
# at SS (partition run s3: 204 ps against 183 ps), and BUFx12 takes 4.6 ps of it.
proc kmap_macro_clocks_join {clock_pin twin_master} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sinks [list {*}[$iterm getAvgXY] [$iterm getNet]]
        }
    }
    foreach entry $::kmap_macro_clocks {
        lassign $entry name root
        set iterm [[$block findInst $name] findITerm $clock_pin]
        lassign [$iterm getAvgXY] found x y
        set best {}
        set distance 1e18
        foreach sink $sinks {
            lassign $sink ok sx sy net
            set d [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }

        set driver NULL
        foreach leaf_iterm [$best getITerms] {
            if {[$leaf_iterm isOutputSignal]} {
                set driver [$leaf_iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            $iterm connect $best
            utl::info FLW 932 "clock: $name/$clock_pin joins [$best getName]"
            continue
        }

        set twin_name [regsub -all {[^A-Za-z0-9_]+} $name _]_clock
        set twin      [odb::dbInst_create $block [[ord::get_db] findMaster $twin_master] $twin_name]
        set twin_net  [odb::dbNet_create $block ${twin_name}_net]
        $twin_net setSigType CLOCK
        foreach driver_iterm [$driver getITerms] {
            set net [$driver_iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$driver_iterm getMTerm] getName]
            if {[$driver_iterm isOutputSignal]} {
                [$twin findITerm $pin] connect $twin_net
            } else {
                [$twin findITerm $pin] connect $net
            }
        }
        $iterm connect $twin_net
        $twin setLocation [expr {int($x)}] [expr {int($y)}]
        $twin setPlacementStatus PLACED
        utl::info FLW 932 "clock: $name/$clock_pin driven by $twin_name, a twin of [$driver getName] on [$best getName]"
    }
}
