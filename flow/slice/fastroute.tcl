# Global routing layers and capacity for the top (M2-M7; M6 and M7 also cross the partitions)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's wiring is sparse (under 17% on any layer) but crowds at the partitions'
# pin faces: with 0.25 on M4 and 0.20 on M6 five extra iterations left 37 and 72
# overflows there, and thirty took 2.5 minutes each.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
