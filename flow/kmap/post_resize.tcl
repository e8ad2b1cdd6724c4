# ============================================================================
# post_resize.tcl  SLVT cap after placement repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
