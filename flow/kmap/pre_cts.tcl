# ============================================================================
# pre_cts.tcl  Partition clock pins off the tree builder
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

# The tree builder would give the partitions a macro tree of their own.
kmap_macro_clocks_lift clk

set_wire_rc -clock -layer M5
