# ============================================================================
# route_layers.tcl  Top routing layers and global-route capacity
# ============================================================================

# Layers
# M8 and M9 carry the bump mesh only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# M2 keeps half its tracks for cell pin access and rail vias.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
