include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/sched_1000_func.sdc

# POWER GRID
# flow/pdn.tcl's grid, with straps added below M8 where the drop map calls for them.
export POST_PDN_TCL = $(FLOW_DIR)/pdn_1000.tcl

# CLOCK TREE
export FUNC_SDC = $(PROJECT_DIR)/constraints/sched_1000_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair_1000.tcl

# PLACEMENT
# Pins keep the frozen block's places, read from its placed layout.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_1000.tcl
export FROZEN_PIN_DEF = $(PROJECT_DIR)/build/flow/place.def
