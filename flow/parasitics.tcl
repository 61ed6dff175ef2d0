# Wire estimates for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the flow's drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M4 and up, not on the platform's average layer
set_wire_rc -clock -layer M5
