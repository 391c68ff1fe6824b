# SPEED GRADE SOURCES
# The 1,000 MHz grade starts from the ECO's patched copy and adds its own patches on a
# copy of that, so that neither the frozen RTL nor the ECO's copy changes.
S1000_OUT ?= build/s1000
S1000_SRC = $(S1000_OUT)/src
S1000_PATCHES = $(wildcard speed/rtl.patch)
S1000_INPUTS = $(ECO_OUT)/stamps/src $(S1000_PATCHES) scripts/speed_design.py

.PHONY: s1000-src

$(S1000_OUT)/stamps/src: $(S1000_INPUTS) FORCE
	$(stamp)

$(S1000_OUT)/design.json: $(S1000_OUT)/stamps/src $(ECO_OUT)/design.json
	rm -rf $(S1000_SRC) && mkdir -p $(S1000_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(S1000_SRC)/
	for patch in $(S1000_PATCHES); do patch -p1 -s -d $(S1000_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/speed_design.py $(S1000_SRC)/design.json $@ --prefix $(S1000_SRC) --period 1.0 \
		--config flow/config_1000.mk --sdc constraints/sched_1000_func.sdc

s1000-src: $(S1000_OUT)/design.json

# SPEED GRADE LAYOUT
# The frozen design's flow rules, run again in a folder of the grade's own with its
# sources, flow settings and constraints.
S1000_CHAINS ?= 0,0,0,0,0,0,0,0,0,0,0,0,0,0,0,0
S1000_FLOW_VARS = FLOW_OUT=$(S1000_OUT)/flow RTL_DIR=$(S1000_SRC)/rtl FLOW_CONFIG=flow/config_1000.mk \
	FUNC_SDC_FILE=constraints/sched_1000_func.sdc FLOW_CHAINS=$(S1000_CHAINS) \
	CHECK_FLOW_CONFIG="flow/config.mk flow/config_1000.mk" FINAL_IMAGE=runs/sched_1000_final.png
S1000_FLOW = $(MAKE) --no-print-directory $(S1000_FLOW_VARS)

.PHONY: s1000-synth s1000-place s1000-cts s1000-route s1000-final

s1000-synth s1000-place s1000-cts s1000-route s1000-final: s1000-src
	$(S1000_FLOW) $(patsubst s1000-%,%,$@)
