# SPEED GRADE SOURCES
# The 1,000 MHz grade starts from the ECO's patched copy and adds its own patches on a
# copy of that, so that neither the frozen RTL nor the ECO's copy changes. The lockstep
# bench gets the ECO's changed modules under names of their own as its reference.
S1000_OUT ?= build/s1000
S1000_SRC = $(S1000_OUT)/src
S1000_PATCHES = $(wildcard speed/rtl.patch)
S1000_INPUTS = $(ECO_OUT)/stamps/src $(S1000_PATCHES) scripts/speed_design.py tests/bench/rename_reference.py

.PHONY: s1000-src

$(S1000_OUT)/stamps/src: $(S1000_INPUTS) FORCE
	$(stamp)

$(S1000_OUT)/design.json: $(S1000_OUT)/stamps/src $(ECO_OUT)/design.json
	rm -rf $(S1000_SRC) && mkdir -p $(S1000_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(S1000_SRC)/
	for patch in $(S1000_PATCHES); do patch -p1 -s -d $(S1000_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/speed_design.py $(S1000_SRC)/design.json $@ --prefix $(S1000_SRC) --period 1.0 \
		--config flow/config_1000.mk --sdc constraints/sched_1000_func.sdc
	rm -rf $(S1000_OUT)/reference
	python3 tests/bench/rename_reference.py $(ECO_SRC)/rtl $(S1000_OUT)/reference

s1000-src: $(S1000_OUT)/design.json

# SPEED GRADE LAYOUT
# The frozen design's flow rules, run again in a folder of the grade's own with its
# sources, flow settings and constraints.
S1000_FLOW_VARS = FLOW_OUT=$(S1000_OUT)/flow RTL_DIR=$(S1000_SRC)/rtl FLOW_CONFIG=flow/config_1000.mk \
	CTS_SCRIPTS="flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_repair_1000.tcl" \
	PLACE_SCRIPTS="flow/pins_1000.tcl flow/scan_stitch.tcl flow/report_place.tcl build/flow/place.def" \
	FUNC_SDC_FILE=constraints/sched_1000_func.sdc FLOW_CHAINS=$(S1000_CHAINS) \
	CHECK_FLOW_CONFIG="flow/config.mk flow/config_1000.mk" FINAL_IMAGE=runs/sched_1000_final.png
S1000_FLOW = $(MAKE) --no-print-directory $(S1000_FLOW_VARS)

.PHONY: s1000-synth s1000-place s1000-cts s1000-route s1000-final

s1000-synth: s1000-src
	$(S1000_FLOW) synth

# The grade's pins are read from the frozen placed layout.
s1000-place s1000-cts s1000-route s1000-final: s1000-src build/flow/place.def
	$(S1000_FLOW) $(patsubst s1000-%,%,$@)

.PHONY: s1000-views s1000-image s1000-equivalence s1000-check-floorplan s1000-early

s1000-views: s1000-final
	$(S1000_FLOW) $(S1000_OUT)/flow/views/sched.lef

s1000-image: s1000-final
	$(S1000_FLOW) final_image

s1000-equivalence s1000-check-floorplan: s1000-place
	$(S1000_FLOW) $(patsubst check-floorplan,check_floorplan,$(patsubst s1000-%,%,$@))

s1000-early: s1000-place
	signoff run $(SIGNOFF_1000_CONFIG) --early $(S1000_OUT)/flow/place.def --out build/signoff/s1000_early -j $(SIGNOFF_JOBS)

# OWN CHECKS ON THE SPEED GRADE
# The frozen design's checks, on the grade's final layout, netlist and RTL, with its
# own chain lengths.
SIGNOFF_1000_CONFIG := signoff/sched_1000.toml
S1000_FINAL = $(S1000_OUT)/flow/final
S1000_CHECK_VARS = $(S1000_FLOW_VARS) CHECKS_OUT=$(S1000_OUT)/checks SCAN_NETLIST=$(S1000_FINAL)/sched.v \
	SCAN_LENGTHS=$(S1000_CHAINS) SLVT_DESIGN=$(S1000_FINAL)/sched.v \
	XPROP_RTL_DIR=$(S1000_SRC)/rtl XPROP_NETLIST=$(S1000_FINAL)/sched.v
S1000_OWN_CHECKS = clock_report check_floorplan scan_shift scan_shift_bad xprop slvt_share views_sdc_check

.PHONY: s1000-own-checks $(addprefix s1000-,$(S1000_OWN_CHECKS))

$(addprefix s1000-,$(S1000_OWN_CHECKS)): s1000-src
	$(MAKE) --no-print-directory $(S1000_CHECK_VARS) $(patsubst s1000-%,%,$@)

s1000-own-checks: $(addprefix s1000-,$(S1000_OWN_CHECKS))

# FUNCTION OF THE GRADE
# The locked bench and the directed mode-change bench on the grade's RTL, with coverage
# and mutants, as sign-off runs them.
.PHONY: s1000-function

s1000-function: s1000-src
	signoff run $(SIGNOFF_1000_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/s1000_function -j $(SIGNOFF_JOBS)
