# GLOBAL ROUTE CAPACITY
# The platform holds back a quarter of every layer. M2 and M3 carry the cell pins' access and keep
# a fifth. M4 to M7 carry no cell pins, and the macros' M4 pins stand in the channels of the macro
# rows, so they keep a tenth. The connection state array in the middle of the core needs that room
# on the horizontal layers M4 and M6.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
