# ============================================================================
# post_detail_place.tcl  Placed figures at the slow corner
# ============================================================================
# The stock detailed placement reloads the platform's wire RC, so the top's
# own is read again before the figures.

source $::env(KMAP_COMMON)/procs.tcl

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
kmap_report_stage placed slow 20
