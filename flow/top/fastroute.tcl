# ============================================================================
# fastroute.tcl : global routing layers and capacity of the top
# ============================================================================
# Pin access crowds Metal2 and Metal3, so they keep the least capacity.
# Metal4 and the layers above hold no cell pins and give up no tracks to
# them: with 0.15 held back there, global routing of T7 counted 5,307 tracks
# of overflow (Metal5 2,990, Metal3 1,574) that detailed routing then
# cleared. With nothing held back above Metal3 and 0.15 on Metal3 it counted
# 164, in the logic band's east end and the pixel strip.

set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0
set_global_routing_layer_adjustment Metal5    0
set_global_routing_layer_adjustment TopMetal1 0
set_global_routing_layer_adjustment TopMetal2 0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
