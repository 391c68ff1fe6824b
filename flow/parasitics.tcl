# LAYER RC
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5, where most of the tree runs. The platform's own
# clock value (51 ohm/um) is over twice that of M5 and makes the tree too deep.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis of the
# final report. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
