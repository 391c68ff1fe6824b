# SECOND ECO LAYOUTS
# sched_eco2 and sched_1000_eco2 are laid out again from their patched sources, each
# with the flow rules, settings and hooks of the layout that it takes the place of (the
# frozen block's at 800 MHz, the grade's at 1,000 MHz), in folders of their own. Die,
# pins, pin order and the M8 and M9 grid stay those of the 800 MHz block, and both read
# their pins from the frozen placed layout.
ECO2_FLOW_VARS = FLOW_OUT=$(ECO2_OUT)/flow RTL_DIR=$(ECO2_SRC)/rtl FLOW_CONFIG=flow/config_eco2.mk \
	FLOW_SCRIPTS="flow/config.mk flow/config_eco2.mk flow/parasitics.tcl flow/outline.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl" \
	PLACE_SCRIPTS="flow/pins_1000.tcl flow/scan_stitch.tcl flow/report_place.tcl build/flow/place.def" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_repair_compact.tcl flow/clock_gates_early.tcl" \
	FLOW_CHAINS=$(ECO2_CHAINS) CHECK_FLOW_CONFIG="flow/config.mk flow/config_eco2.mk" FINAL_IMAGE=runs/sched_eco2.png
ECO2_FLOW = $(MAKE) --no-print-directory $(ECO2_FLOW_VARS)

S1000_ECO2_FLOW_VARS = FLOW_OUT=$(S1000_ECO2_OUT)/flow RTL_DIR=$(S1000_ECO2_SRC)/rtl FLOW_CONFIG=flow/config_1000.mk \
	FLOW_SCRIPTS="flow/config.mk flow/config_1000.mk flow/parasitics.tcl flow/outline.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_1000.tcl flow/scan_swap.tcl" \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_repair_1000.tcl" \
	PLACE_SCRIPTS="flow/pins_1000.tcl flow/scan_stitch.tcl flow/report_place.tcl build/flow/place.def" \
	FUNC_SDC_FILE=constraints/sched_1000_func.sdc FLOW_CHAINS=$(S1000_ECO2_CHAINS) \
	CHECK_FLOW_CONFIG="flow/config.mk flow/config_1000.mk" FINAL_IMAGE=runs/sched_1000_eco2.png
S1000_ECO2_FLOW = $(MAKE) --no-print-directory $(S1000_ECO2_FLOW_VARS)

ECO2_FINAL = $(ECO2_OUT)/flow/final
S1000_ECO2_FINAL = $(S1000_ECO2_OUT)/flow/final
ECO2_STAGES = synth floorplan place cts grt route final

.PHONY: $(addprefix eco2-,$(ECO2_STAGES)) $(addprefix s1000-eco2-,$(ECO2_STAGES)) eco2 s1000-eco2

$(addprefix eco2-,$(ECO2_STAGES)): eco2-src build/flow/place.def
	$(ECO2_FLOW) $(patsubst eco2-%,%,$@)

$(addprefix s1000-eco2-,$(ECO2_STAGES)): s1000-eco2-src build/flow/place.def
	$(S1000_ECO2_FLOW) $(patsubst s1000-eco2-%,%,$@)

eco2: eco2-final
s1000-eco2: s1000-eco2-final

.PHONY: eco2-views s1000-eco2-views eco2-image s1000-eco2-image eco2-equivalence s1000-eco2-equivalence

eco2-views: eco2-final
	$(ECO2_FLOW) $(ECO2_OUT)/flow/views/sched.lef

s1000-eco2-views: s1000-eco2-final
	$(S1000_ECO2_FLOW) $(S1000_ECO2_OUT)/flow/views/sched.lef

eco2-image: eco2-final
	$(ECO2_FLOW) final_image

s1000-eco2-image: s1000-eco2-final
	$(S1000_ECO2_FLOW) final_image

eco2-equivalence: eco2-place
	$(ECO2_FLOW) equivalence

s1000-eco2-equivalence: s1000-eco2-place
	$(S1000_ECO2_FLOW) equivalence

# OWN CHECKS ON THE SECOND ECO LAYOUTS
# The frozen design's checks on each final layout, netlist and RTL, with its own chain
# lengths. make eco2-check-NAME or s1000-eco2-check-NAME runs one of them.
ECO2_CHECK_VARS = $(ECO2_FLOW_VARS) CHECKS_OUT=$(ECO2_OUT)/checks SCAN_NETLIST=$(ECO2_FINAL)/sched.v \
	SCAN_LENGTHS=$(ECO2_CHAINS) SLVT_DESIGN=$(ECO2_FINAL)/sched.v \
	XPROP_RTL_DIR=$(ECO2_SRC)/rtl XPROP_NETLIST=$(ECO2_FINAL)/sched.v
S1000_ECO2_CHECK_VARS = $(S1000_ECO2_FLOW_VARS) CHECKS_OUT=$(S1000_ECO2_OUT)/checks SCAN_NETLIST=$(S1000_ECO2_FINAL)/sched.v \
	SCAN_LENGTHS=$(S1000_ECO2_CHAINS) SLVT_DESIGN=$(S1000_ECO2_FINAL)/sched.v \
	XPROP_RTL_DIR=$(S1000_ECO2_SRC)/rtl XPROP_NETLIST=$(S1000_ECO2_FINAL)/sched.v
ECO2_OWN_CHECKS = clock_report check_floorplan scan_shift xprop slvt_share views_sdc_check

.PHONY: $(addprefix eco2-check-,$(ECO2_OWN_CHECKS)) $(addprefix s1000-eco2-check-,$(ECO2_OWN_CHECKS))

$(addprefix eco2-check-,$(ECO2_OWN_CHECKS)): eco2-src
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $(patsubst eco2-check-%,%,$@)

$(addprefix s1000-eco2-check-,$(ECO2_OWN_CHECKS)): s1000-eco2-src build/flow/place.def
	$(MAKE) --no-print-directory $(S1000_ECO2_CHECK_VARS) $(patsubst s1000-eco2-check-%,%,$@)
