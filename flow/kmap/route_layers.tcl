# ============================================================================
# route_layers.tcl  Top routing layers and global-route capacity
# ============================================================================

# Layers
# M8 and M9 carry the bump mesh only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# M2 keeps half its tracks for cell pin access and rail vias. M4 and M6 keep
# 15%, because the rail stacks already take a third of the spine's M4 tracks
# and most of its M6, and with 25% global route still overflowed by 179 on
# horizontal edges of the spine after three rounds of 30 (run t7, x = 190 to
# 210 um).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
