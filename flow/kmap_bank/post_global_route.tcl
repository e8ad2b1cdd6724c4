# ============================================================================
# post_global_route.tcl  Supplies, SLVT cap and figures after global routing
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

global_connect
estimate_parasitics -global_routing
kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
kmap_report_stage grt slow 20
