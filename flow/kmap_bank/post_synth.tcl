# ============================================================================
# post_synth.tcl  Scan flops in place of the plain ones
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

kmap_scan_swap scan_en
