# ============================================================================
# post_global_place.tcl  Scan chains by location, supplies of new buffers
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

set scan_chains     4
set chain_limit     1200
set band_height     10.0
set port_buffer     BUFx2_ASAP7_75t_R

kmap_scan_stitch $scan_chains $chain_limit $band_height $port_buffer
global_connect
estimate_parasitics -placement
