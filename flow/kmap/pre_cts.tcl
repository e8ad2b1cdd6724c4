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
