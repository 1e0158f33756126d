# ============================================================================
# fastroute.tcl : global routing layers and capacity of the top
# ============================================================================
# Pin access crowds Metal2 and Metal3, so they keep the least capacity. The
# thick layers carry the grid and the long buses across the engines.

set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.25
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
