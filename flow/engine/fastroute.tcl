# Global routing layers and capacity for the engine (M2-M5). With the tree on M4
# and M5, the partitions' adjustment of 0.25 there left 5 overflows on M4 and M5,
# and the incremental route after the repair stopped on them (GRT-0116). M5 is
# a quarter used, so M4 and M5 keep 0.15 of their tracks back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
