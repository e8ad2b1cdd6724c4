# ============================================================================
# post_floorplan.tcl  SLVT cap after the floorplan's repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
