# M4 and M5 reach no cell pin, so they keep less capacity in reserve than
# M2 and M3, which carry the pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
