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
	PLACE_SCRIPTS="flow/pins_compact.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_place.tcl build/flow/place.def" \
	CTS_SCRIPTS="flow/clock_spares.tcl flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_repair_compact.tcl" \
	FLOW_CHAINS=$(COMPACT_CHAINS) CHECK_FLOW_CONFIG="flow/config.mk flow/config_compact.mk" \
	FINAL_IMAGE=runs/sched_compact.png IMAGE_MARK='spare_*'
COMPACT_FLOW = $(MAKE) --no-print-directory $(COMPACT_FLOW_VARS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final

compact-synth compact-floorplan: compact-src
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

# The pins are read from the frozen placed layout.
compact-place compact-cts compact-grt compact-route compact-final: compact-src build/flow/place.def
	$(COMPACT_FLOW) $(patsubst compact-%,%,$@)

.PHONY: compact-views compact-image compact-place-image compact-congestion-map compact-check-floorplan compact-check-power \
	compact-equivalence compact-early

# runs/sched_compact_congestion.png, generated from the global route of the layout.
compact-congestion-map: compact-grt
	$(COMPACT_FLOW) congestion_map CONGESTION_MAP=runs/sched_compact_congestion.png

compact-views: compact-final
	$(COMPACT_FLOW) $(COMPACT_OUT)/flow/views/sched.lef

compact-image: compact-final
	$(COMPACT_FLOW) final_image

# runs/sched_compact_place.png, generated from the placed layout's picture at half size.
compact-place-image: compact-place
	$(COMPACT_FLOW) image
	convert $(COMPACT_OUT)/flow/place.png -resize 50% -colors 32 PNG8:runs/sched_compact_place.png

compact-check-floorplan: compact-place
	$(COMPACT_FLOW) check_floorplan

compact-check-power compact-equivalence: compact-place
	$(COMPACT_FLOW) $(subst -,_,$(patsubst compact-%,%,$@))

compact-early: compact-place
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_OUT)/flow/place.def --out build/signoff/compact_early -j $(SIGNOFF_JOBS)

# THE 2:1 RATIO, BAD CASE
# The compact floorplan with its die made 2.7 um taller must be refused for its ratio.
COMPACT_BAD = $(COMPACT_OUT)/checks/floorplan_bad

.PHONY: compact-check-floorplan-bad
compact-check-floorplan-bad: compact-floorplan
	rm -rf $(COMPACT_BAD) && mkdir -p $(COMPACT_BAD)
	sed -E 's/^DIEAREA \( 0 0 \) \( 186300 93150 \) ;/DIEAREA ( 0 0 ) ( 186300 95850 ) ;/' $(COMPACT_OUT)/flow/floorplan.def \
		> $(COMPACT_BAD)/tall_die.def
	@cmp -s $(COMPACT_OUT)/flow/floorplan.def $(COMPACT_BAD)/tall_die.def && { echo "the taller copy is unchanged"; exit 1; } || true
	CHECK_DEF=$(COMPACT_BAD)/tall_die.def CHECK_STAGE=floorplan FLOW_CONFIG="flow/config.mk flow/config_compact.mk" \
		PLATFORM_DIR=$(KIT_DIR) $(OPENROAD_VIEWER) -exit scripts/check_floorplan.tcl > $(COMPACT_BAD)/check.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_floorplan):" $(COMPACT_BAD)/check.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL: die aspect 1.944, not 2:1" $(COMPACT_BAD)/check.log; then \
			echo "check_floorplan refuses the compact die that is not 2:1, as it must"; \
		else echo "check_floorplan did not refuse $(COMPACT_BAD)/tall_die.def for its ratio"; exit 1; fi

# OWN CHECKS ON THE COMPACT BLOCK
# The frozen design's checks on the compact block's final layout, netlist and RTL, with
# its own chain lengths.
COMPACT_CHECK_VARS = $(COMPACT_FLOW_VARS) CHECKS_OUT=$(COMPACT_OUT)/checks SCAN_NETLIST=$(COMPACT_FINAL)/sched.v \
	SCAN_LENGTHS=$(COMPACT_CHAINS) SLVT_DESIGN=$(COMPACT_FINAL)/sched.v \
	XPROP_RTL_DIR=$(ECO2_SRC)/rtl XPROP_NETLIST=$(COMPACT_FINAL)/sched.v
COMPACT_OWN_CHECKS = clock_report check_floorplan scan_shift xprop slvt_share views_sdc_check

.PHONY: compact-own-checks $(addprefix compact-,$(COMPACT_OWN_CHECKS))

$(addprefix compact-,$(COMPACT_OWN_CHECKS)): compact-src
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) $(patsubst compact-%,%,$@)

compact-own-checks: $(addprefix compact-,$(COMPACT_OWN_CHECKS)) compact-check-floorplan-bad

# FUNCTION OF THE COMPACT BLOCK
# The locked bench and the strict directed benches on its RTL, as sign-off runs them.
.PHONY: compact-function
compact-function: compact-src
	signoff run $(SIGNOFF_COMPACT_CONFIG) --only lock,design,bench --out build/signoff/compact_function -j $(SIGNOFF_JOBS)

# DROP MAP
# runs/sched_compact_drop.png, generated by scripts/drop_map.py from the VDD pin voltages
# of the compact block's last whole sign-off (1 um squares, 0 to the 3% limit).
COMPACT_DROP_FROM ?= build/signoff/sched_compact
.PHONY: compact-drop-map
compact-drop-map:
	python3 scripts/drop_map.py $(COMPACT_DROP_FROM)/ir/VDD.voltage.csv power 0.7 3 186.30 93.15 runs/sched_compact_drop.png
