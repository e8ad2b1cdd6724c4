# ============================================================================
# post_global_place.tcl  Port registers released, scan chains by location
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

# Port registers
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 943 "port registers: $released released"

# Scan chains
# Chains 0 to 31 belong to the partitions. The core domain takes chains 32 to
# 42 and the ring domain chain 43.
set chain_limit     $::env(KMAP_SCAN_CHAIN_LIMIT)
set band_height     10.0
set first_stages    {*u_sync_*.meta*}
set port_buffer     BUFx2_ASAP7_75t_R

kmap_top_first_stages $first_stages
kmap_top_scan_chains clk      32 11 $chain_limit $band_height $first_stages $port_buffer
kmap_top_scan_chains ring_clk 43 1 $chain_limit $band_height $first_stages $port_buffer
global_connect
estimate_parasitics -placement
