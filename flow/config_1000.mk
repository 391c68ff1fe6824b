include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/sched_1000_func.sdc

# CLOCK TREE
export FUNC_SDC = $(PROJECT_DIR)/constraints/sched_1000_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair_1000.tcl
