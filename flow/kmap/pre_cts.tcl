# ============================================================================
# pre_cts.tcl  Partition clock pins off the tree builder, designed trunk
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl
source [file join [file dirname [info script]] trunk.tcl]

# Trunk settings, shared with post_cts.tcl in the same session
# Trunk and taps use the tree builder's root buffer; a repeater every 60 um of
# M5 keeps the trunk's slew well under the 60 ps limit. Pads are the smallest
# tree buffer, about 12 ps each at SS.
set ::kmap_trunk_master [lindex $::env(CTS_BUF_LIST) end]
set ::kmap_trunk_pad    [lindex $::env(CTS_BUF_LIST) 0]
set ::kmap_trunk_step   60.0

# The tree builder would give the partitions a macro tree of their own.
kmap_macro_clocks_lift clk

# Clock gates at their registers
# The tree builder roots each gated net at the centre of its registers' clock
# pins and moves the clock gate there: on run t19 it moved 182 of the 377
# gates more than 10 um, two of them 145 um, after the taps above them had
# been grouped and their trees built where the gates had stood. Those two
# gates' clock pins then hung 180 um from their tap buffer, and their enables
# 127 um from their INVx1 drivers, over the slew limit at SS. Each gate goes
# to that centre first, so that its tap and the tree above it are built where
# it ends up, and the repair after the tree (post_cts.tcl) buffers the enable
# and scan-enable nets that the move stretched.
set moved 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lassign [$sink getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {![llength $xs]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$box getDY] / 2}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
utl::info FLW 934 "clock gates: $moved gates at the centre of their registers"

set_wire_rc -clock -layer M5

# The tree builder builds under the taps, under the clock gates and the ring
# clock only; the trunk above the taps is built here.
set roots [kmap_trunk_build clk $::kmap_trunk_master $::kmap_trunk_step]
lappend roots [[[[ord::get_db_block] findBTerm ring_clk] getNet] getName]

# A net behind a clock gate gets a tree only if it is listed, so every gate's
# output is, the ring clock's gates too.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set name [kmap_trunk_root_name [$iterm getNet]]
            if {$name ni $roots} {
                lappend roots $name
            }
        }
    }
}
# No root gets the tree builder's double-spacing rule. With 380 roots, most of
# them a clock gate's few registers, the rule's wires crowded the spine, and
# global route dropped it again net by net (GRT-0273, run t7).
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $roots                          -apply_ndr none]
utl::info FLW 966 "trunk: tree builder roots $roots"
