# ============================================================================
# post_global_route.tcl  Supplies, SLVT cap, figures and spine cuts
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

global_connect
estimate_parasitics -global_routing
kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
kmap_report_stage grt slow 20
kmap_report_depth slow 30

source [file join [file dirname [info script]] spine_cuts.tcl]
