# Global routing layers and capacity

# Keep signal routing off M2 and M3 where it can go higher. In run r13 the
# global routes used 44% of M2 and 30% of M3 but 5% of M5, 8% of M6 and
# almost none of M7, and the first detailed-route iteration left 23,480
# violations, two thirds of them on M2.
set_global_routing_layer_adjustment M2 0.75
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
