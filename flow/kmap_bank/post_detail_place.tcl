# ============================================================================
# post_detail_place.tcl  Placed figures at the slow corner
# ============================================================================
# Cells that repair added after the grid are joined to the supplies. The stock
# detailed placement reloads the platform's wire RC, so the partition's own is
# read again before the figures.

source $::env(KMAP_COMMON)/procs.tcl

global_connect
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
kmap_report_stage placed slow 20
kmap_report_depth slow 60
