# ==============================================================================
# grt_setup.tcl : routing layers and global route capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back per layer for the detailed router's pin access and vias.
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

