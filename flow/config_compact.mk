include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# COMPACT 800 MHZ BLOCK
# Release 1.3's 800 MHz function in a 2:1 outline of 335 rows: die 186.30 x 93.15 um
# (17,354 um2), the frozen die scaled by 0.8938. The specification's section on the
# compact block gives the area table behind these figures.
export DIE_AREA = 0 0 186.300 93.150
export CORE_AREA = 1.350 1.350 184.950 91.800
export CORE_UTILIZATION_TARGET = 68

# PLACEMENT
# Pins keep the frozen block's edges and order, at places scaled to the new edges.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_compact.tcl
export FROZEN_PIN_DEF = $(PROJECT_DIR)/build/flow/place.def
# Above the uniform density of the cells after scan over the free core area.
export PLACE_DENSITY = 0.70
# Spare modules go in on a fixed grid, ahead of the scan stitch that the hook then runs.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl

# CLOCK TREE
# Spare flip-flops join the register tree once it is built.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_spares.tcl
# The register files' clock buffers hang one level higher in the register tree.
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair_compact.tcl
