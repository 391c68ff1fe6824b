# COMPACT 800 MHZ BLOCK
# sched_compact: release 1.3's 800 MHz function (the second ECO's patched copy of the
# sources, as sched_eco2 builds it) taken from synthesis to GDS again in a 2:1 outline
# of 186.30 x 93.15 um, with the frozen block's pin edges and order. The frozen design's
# flow rules run in a folder of its own with its own settings; no other level reads it.
COMPACT_OUT ?= build/compact
COMPACT_FINAL = $(COMPACT_OUT)/flow/final
SIGNOFF_COMPACT_CONFIG := signoff/sched_compact.toml

$(COMPACT_OUT)/design.json: $(ECO2_OUT)/design.json scripts/speed_design.py
	@mkdir -p $(dir $@)
	python3 scripts/speed_design.py $(ECO2_SRC)/design.json $@ --prefix $(ECO2_SRC) --period 1.25 \
		--config flow/config_compact.mk --sdc constraints/sched_func.sdc

.PHONY: compact-src
compact-src: $(COMPACT_OUT)/design.json

COMPACT_FLOW_VARS = FLOW_OUT=$(COMPACT_OUT)/flow RTL_DIR=$(ECO2_SRC)/rtl FLOW_CONFIG=flow/config_compact.mk \
	FLOW_SCRIPTS="flow/config.mk flow/config_compact.mk flow/parasitics.tcl flow/outline.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl" \
	PLACE_SCRIPTS="flow/pins_compact.tcl flow/scan_stitch.tcl flow/report_place.tcl build/flow/place.def" \
	FLOW_CHAINS=$(COMPACT_CHAINS) CHECK_FLOW_CONFIG="flow/config.mk flow/config_compact.mk" \
	FINAL_IMAGE=runs/sched_compact.png
COMPACT_FLOW = $(MAKE) --no-print-directory $(COMPACT_FLOW_VARS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final

compact-synth compact-floorplan: compact-src
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

# The pins are read from the frozen placed layout.
compact-place compact-cts compact-grt compact-route compact-final: compact-src build/flow/place.def
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

.PHONY: compact-views compact-image compact-place-image compact-check-floorplan compact-early

compact-views: compact-final
	$(COMPACT_FLOW) $(COMPACT_OUT)/flow/views/sched.lef

compact-image: compact-final
	$(COMPACT_FLOW) final_image

compact-place-image: compact-place
	$(COMPACT_FLOW) image

compact-check-floorplan: compact-place
	$(COMPACT_FLOW) check_floorplan

compact-early: compact-place
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_OUT)/flow/place.def --out build/signoff/compact_early -j $(SIGNOFF_JOBS)
