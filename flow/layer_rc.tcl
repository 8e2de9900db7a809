source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock trunks are routed on M5 to M7, whose resistance is well under the platform's clock estimate.
# Some timers price the trunks by the layers they will be routed on and ignore set_wire_rc -clock,
# so the layer range is set here too. The leaf nets stay on the signal layers.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7
