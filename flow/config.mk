FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = sched
export DESIGN_NICKNAME = sched
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/sched_func.sdc

# LIBRARIES
# Slow corner, three flavours. The first flavour gives taps, ties and fill.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
# DFFHQx4 has no scan twin. The platform's own list is replaced, not added to.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# TIMING CORNERS
# The register file has one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
# Frozen at RTL freeze from the synthesized area (flow/outline.tcl prints the derivation).
export DIE_AREA ?= 0 0 208.440 104.220
export CORE_AREA ?= 1.350 1.350 207.090 102.870
export CORE_UTILIZATION_TARGET = 54
export CORE_MARGIN = 1.35
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PIN_CHANNEL = 6.024
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export OR_SEED = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export CLOCK_GATE_AREA = 250
# Timing is repaired in the hook, once the SDC has been read again with the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(PROJECT_DIR)/constraints/sched_func.sdc
export HOLD_SLACK_MARGIN = 15

# ROUTING
export SLEW_MARGIN = 20

# FINISHING
export GDS_ALLOW_EMPTY = fakeregfile.*
