# ============================================================================
# post_resize.tcl  Supplies and SLVT cap after placement repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

global_connect

kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
