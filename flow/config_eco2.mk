include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PLACEMENT
# Pins keep the frozen block's places, read from its placed layout, since the pin placer
# puts them where the cells of this netlist pull them.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_1000.tcl
export FROZEN_PIN_DEF = $(PROJECT_DIR)/build/flow/place.def

# CLOCK TREE
# Early clock gates get a buffer, and the register files are fed one level above the
# register tree's leaves, as in the compact block.
export POST_CTS_TCL = $(FLOW_DIR)/clock_gates_early.tcl
