include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/sched_1000_func.sdc

# CLOCK TREE
export FUNC_SDC = $(PROJECT_DIR)/constraints/sched_1000_func.sdc
