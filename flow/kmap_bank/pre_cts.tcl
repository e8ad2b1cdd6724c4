# ============================================================================
# pre_cts.tcl  SRAM clock pins off the tree builder
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

kmap_macro_clocks_lift clk
