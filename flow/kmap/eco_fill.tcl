# ============================================================================
# eco_fill.tcl  Fill of the swapped database when the ECO route is not kept
# ============================================================================
# Runs only when eco_route.tcl left 5_4_eco_rejected, and writes the filled
# database of the route stage (5_route.odb) from 5_4_eco_swapped.odb, with the
# router's violations as the route stage left them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_swapped.odb 5_route.sdc

filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
