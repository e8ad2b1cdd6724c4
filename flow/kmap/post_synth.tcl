# ============================================================================
# post_synth.tcl  Scan flops in place of the plain ones
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

# Both reset synchronizers, their port gating flop included, stay off the chains.
kmap_top_scan_swap scan_en {u_core_reset.* u_ring_reset.*}
