# GLOBAL ROUTE CAPACITY
# The platform holds back a quarter of every layer. M2 and M3 carry the cell pins' access and keep
# a fifth. M4 carries no cell pin, but the macros' M4 pins stand in the channels of the macro rows,
# and it keeps a tenth. Over the macros M6 is the only horizontal layer, since their obstructions
# take M1 to M4, and the buses between neighbouring pin channels cross there, so M6 keeps a twentieth.
# The vertical layers M5 and M7 run at a quarter of their capacity (run R05) and keep a twentieth,
# which lets the channels' mouths take the vertical wires that the M5 straps at 2.7 um push out of M5.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
