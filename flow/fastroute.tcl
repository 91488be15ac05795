# Global routing layers and capacity
# The SRAMs block M1 to M4, so wires that cross a macro row run east and west on M6
# alone. M6 and M7 keep more of their tracks for that reason.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
