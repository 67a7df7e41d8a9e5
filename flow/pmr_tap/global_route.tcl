# The east pins take every Metal3 and Metal5 track of their band, two pins a track. A
# region adjustment can only lower the capacity there (GRT-0113 underflow), so the
# horizontal layers are adjusted less on the whole partition instead.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
