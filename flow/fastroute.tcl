# Global routing layers and capacity
# The SRAMs block M1 to M4, so wires that cross a macro row run east and west on M6
# alone, and M6 keeps more of its tracks for that reason, M7 a little fewer. The supply
# straps take an eighth of M5, which sends vertical wires down to M3, so M3 keeps more
# as well.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
