# The metal-only ECO on the routed spare-cell database of the compact block: synthesis
# of the patched RTL for equivalence and again with the spare types alone (gatesyn), the
# cone's inputs timed on the start layout (laypnr) and the cone built again for delay
# (gatesyn), the mapping onto spares, the edits (laypnr, flow/meco.tcl), the routing of
# the touched nets alone in a scratch session (laypnr, flow/meco_route.tcl), the splice
# into the patched DEF and the flow's finishing steps. The start layout is never rebuilt
# here.
MECO_RTL = $$(ls $(MECO_SRC)/rtl/sched_pkg.sv; ls $(MECO_SRC)/rtl/*.sv | grep -v /sched_pkg.sv | sort)
MECO_BASE_RTL = $$(ls $(ECO2_SRC)/rtl/sched_pkg.sv; ls $(ECO2_SRC)/rtl/*.sv | grep -v /sched_pkg.sv | sort)
MECO_FINAL = $(MECO_OUT)/final
MECO_ORFS_WORK = $(abspath $(MECO_OUT))/orfs
MECO_ORFS_RESULTS = $(MECO_ORFS_WORK)/results/asap7/sched/base
MECO_START = $(COMPACT_OUT)/flow/final

# The change assigns the next state of u_tables.timing.tras, bits 147 to 140 of the
# flattened threshold record.
MECO_TAKE = ^u_tables\.timing\[14[0-7]\]
MECO_REACH = 50
MECO_SPARE_SCRIPT ?= tools/synth_spares.tcl

# SYNTHESIS OF THE PATCHED RTL
# Once as every level is synthesized, for the equivalence check, and once with the spare
# modules' cell types alone, for the cone that the spares carry. The unpatched RTL is
# synthesized with the spare types too, to show which registers the change reaches.
$(MECO_OUT)/stamps/synth: $(MECO_OUT)/design.json tools/synth.tcl $(MECO_SPARE_SCRIPT) constraints/sched_func.sdc FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(MECO_RTL) $(MECO_BASE_RTL) tools/synth.tcl $(MECO_SPARE_SCRIPT) constraints/sched_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_OUT)/synth/sched.v: $(MECO_OUT)/stamps/synth
	rm -rf $(MECO_OUT)/synth $(MECO_OUT)/spare_synth $(MECO_OUT)/base_synth
	mkdir -p $(MECO_OUT)/synth $(MECO_OUT)/spare_synth $(MECO_OUT)/base_synth
	gatesyn tools/synth.tcl $(MECO_OUT)/synth constraints/sched_func.sdc $(MECO_RTL) \
		> $(MECO_OUT)/synth/synth.log 2>&1 || { tail -30 $(MECO_OUT)/synth/synth.log; exit 1; }
	gatesyn $(MECO_SPARE_SCRIPT) $(MECO_OUT)/spare_synth constraints/sched_func.sdc $(MECO_RTL) \
		> $(MECO_OUT)/spare_synth/synth.log 2>&1 || { tail -30 $(MECO_OUT)/spare_synth/synth.log; exit 1; }
	gatesyn $(MECO_SPARE_SCRIPT) $(MECO_OUT)/base_synth constraints/sched_func.sdc $(MECO_BASE_RTL) \
		> $(MECO_OUT)/base_synth/synth.log 2>&1 || { tail -30 $(MECO_OUT)/base_synth/synth.log; exit 1; }

meco-synth: $(MECO_OUT)/synth/sched.v

# MAPPING ONTO SPARES
# The cone found in the spare-type netlist is written out as a module of its own, its
# inputs are timed on the start layout at the slow corner (laypnr, flow/meco_arrivals.tcl),
# and gatesyn builds it again for delay from those arrival times (tools/synth_cone.tcl)
# before it is mapped. The margin asks the cone's outputs that much earlier than the
# changed registers need them, for the wires between spare modules that gatesyn does not
# see.
MECO_CONE_MARGIN = 150
MECO_MAP_ARGS = --routed $(MECO_START)/sched.v --def $(MECO_START)/sched.def \
	--patched $(MECO_OUT)/spare_synth/sched.v --base $(MECO_OUT)/base_synth/sched.v --liberty $(SS_LIBERTY) \
	--take '$(MECO_TAKE)' --reach $(MECO_REACH)

$(MECO_OUT)/stamps/map: $(MECO_OUT)/synth/sched.v $(MECO_START)/sched.def $(MECO_START)/sched_ss.spef scripts/spare_map.py \
		scripts/eco_patch.py tools/synth_cone.tcl flow/meco_arrivals.tcl constraints/sched_func.sdc FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(MECO_OUT)/spare_synth/sched.v $(MECO_OUT)/base_synth/sched.v; \
		echo 'take $(MECO_TAKE) reach $(MECO_REACH) margin $(MECO_CONE_MARGIN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_OUT)/map/edits.tcl: $(MECO_OUT)/stamps/map
	rm -rf $(MECO_OUT)/map && mkdir -p $(MECO_OUT)/map
	python3 scripts/spare_map.py $(MECO_MAP_ARGS) --write-cone $(MECO_OUT)/map/cone
	MECO_LIBS="$(SS_LIBERTY)" MECO_START=$(abspath $(MECO_START))/sched.odb MECO_SPEF=$(abspath $(MECO_START))/sched_ss.spef \
		MECO_SDC=$(abspath constraints/sched_func.sdc) MECO_INPUTS=$(abspath $(MECO_OUT))/map/cone/inputs.txt \
		MECO_MARGIN=$(MECO_CONE_MARGIN) MECO_OUT=$(abspath $(MECO_OUT))/map/cone \
		$(PNR_EXE) -exit flow/meco_arrivals.tcl > $(MECO_OUT)/map/arrivals.log 2>&1 || { tail -20 $(MECO_OUT)/map/arrivals.log; exit 1; }
	grep "^meco:" $(MECO_OUT)/map/arrivals.log
	gatesyn tools/synth_cone.tcl $(MECO_OUT)/map/cone_synth $(MECO_OUT)/map/cone/cone.sdc $(MECO_OUT)/map/cone/cone.v \
		> $(MECO_OUT)/map/cone_synth.log 2>&1 || { tail -30 $(MECO_OUT)/map/cone_synth.log; exit 1; }
	python3 scripts/spare_map.py $(MECO_MAP_ARGS) --cone $(MECO_OUT)/map/cone_synth/cone.v \
		--ports $(MECO_OUT)/map/cone/cone_ports.json --arrivals $(MECO_OUT)/map/cone/arrivals.txt \
		--tcl $@ --log $(MECO_OUT)/map/spares.log
	sed -n '1,/^farthest/p' $(MECO_OUT)/map/spares.log

meco-map: $(MECO_OUT)/map/edits.tcl

# The bad case of the mapping's function check: the resynthesized cone with its first
# NAND2x1 turned into a NOR2x1, which the mapping must refuse.
MECO_MAP_BAD = $(MECO_OUT)/map_bad

meco-map-bad: $(MECO_OUT)/map/edits.tcl
	rm -rf $(MECO_MAP_BAD) && mkdir -p $(MECO_MAP_BAD)
	python3 tests/cases/cone_swap_gate.py $(MECO_OUT)/map/cone_synth/cone.v $(MECO_MAP_BAD)/cone.v
	@python3 scripts/spare_map.py $(MECO_MAP_ARGS) --cone $(MECO_MAP_BAD)/cone.v \
		--ports $(MECO_OUT)/map/cone/cone_ports.json --arrivals $(MECO_OUT)/map/cone/arrivals.txt \
		--tcl $(MECO_MAP_BAD)/edits.tcl --log $(MECO_MAP_BAD)/spares.log > $(MECO_MAP_BAD)/map.txt 2>&1; status=$$?; \
		tail -1 $(MECO_MAP_BAD)/map.txt; \
		if [ $$status -ne 0 ] && grep -q "^spare_map: FAIL cone: the next state of" $(MECO_MAP_BAD)/map.txt; then \
			echo "refused, as it must be: the changed cone computes another next state"; \
		else echo "meco-map-bad: FAIL, the mapping does not refuse $(MECO_MAP_BAD)/cone.v"; exit 1; fi

# EDITS
$(MECO_OUT)/stamps/edit: $(MECO_OUT)/stamps/map $(MECO_OUT)/map/edits.tcl flow/meco.tcl scripts/net_layers.py FORCE
	$(stamp)

$(MECO_OUT)/edit/patched.def: $(MECO_OUT)/stamps/edit
	rm -rf $(MECO_OUT)/edit && mkdir -p $(MECO_OUT)/edit
	MECO_START=$(abspath $(MECO_START))/sched.odb MECO_EDITS=$(abspath $(MECO_OUT))/map/edits.tcl MECO_OUT=$(abspath $(MECO_OUT))/edit \
		$(PNR_EXE) -exit flow/meco.tcl > $(MECO_OUT)/edit/edit.log 2>&1 || { tail -30 $(MECO_OUT)/edit/edit.log; exit 1; }
	grep "^meco:" $(MECO_OUT)/edit/edit.log
	python3 scripts/net_layers.py $(MECO_START)/sched.def $(MECO_OUT)/edit/touched_nets.txt --top M5 \
		> $(MECO_OUT)/edit/old_layers.txt || { tail -3 $(MECO_OUT)/edit/old_layers.txt; exit 1; }
	tail -1 $(MECO_OUT)/edit/old_layers.txt

meco-edit: $(MECO_OUT)/edit/patched.def

# ROUTING OF THE TOUCHED NETS
# Every other routed net is held as a special net with its shapes in a scratch layout,
# the touched nets are routed on M2 to M5 there (laypnr, flow/meco_route.tcl), and their
# wiring is spliced into the patched DEF.
MECO_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

$(MECO_OUT)/stamps/route: $(MECO_OUT)/stamps/edit flow/meco_route.tcl flow/meco_load.tcl scripts/meco_splice.py FORCE
	$(stamp)

$(MECO_OUT)/route/sched.odb: $(MECO_OUT)/stamps/route $(MECO_OUT)/edit/patched.def
	rm -rf $(MECO_OUT)/route && mkdir -p $(MECO_OUT)/route
	python3 scripts/meco_splice.py special --lef $(MECO_TECH_LEF) --patched $(MECO_OUT)/edit/patched.def \
		--nets $(MECO_OUT)/edit/touched_nets.txt --out $(MECO_OUT)/route/scratch.def --rules $(MECO_OUT)/route/rules.txt
	MECO_DEF=$(abspath $(MECO_OUT))/route/scratch.def MECO_NETS=$(abspath $(MECO_OUT))/edit/touched_nets.txt \
		MECO_RULES=$(abspath $(MECO_OUT))/route/rules.txt MECO_OUT=$(abspath $(MECO_OUT))/route \
		MECO_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -exit flow/meco_route.tcl > $(MECO_OUT)/route/route.log 2>&1 || { grep "^meco:" $(MECO_OUT)/route/route.log | tail -30; exit 1; }
	grep -E "^meco: [0-9]|^meco: route|violations" $(MECO_OUT)/route/route.log
	python3 scripts/meco_splice.py splice --lef $(MECO_TECH_LEF) --patched $(MECO_OUT)/edit/patched.def \
		--routed $(MECO_OUT)/route/meco_routed.def --nets $(MECO_OUT)/edit/touched_nets.txt --out $(MECO_OUT)/route/sched.def \
		> $(MECO_OUT)/route/splice.log 2>&1 || { tail -30 $(MECO_OUT)/route/splice.log; exit 1; }
	tail -1 $(MECO_OUT)/route/splice.log
	MECO_DEF=$(MECO_OUT)/route/sched.def MECO_ODB=$(MECO_OUT)/route/sched.odb PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -exit flow/meco_load.tcl > $(MECO_OUT)/route/load.log 2>&1 || { tail -20 $(MECO_OUT)/route/load.log; exit 1; }

meco-route: $(MECO_OUT)/route/sched.odb

# FINISHING
# The flow's finishing steps in a work folder of the level's own, then the SPEF of each
# corner.
$(MECO_FINAL)/sched.def: $(MECO_OUT)/route/sched.odb $(MECO_OUT)/synth/sched.v flow/spef.tcl
	rm -rf $(MECO_ORFS_WORK) && mkdir -p $(MECO_ORFS_RESULTS)
	cp $(MECO_OUT)/route/sched.odb $(MECO_ORFS_RESULTS)/5_route.odb
	cp $(MECO_START)/sched.sdc $(MECO_ORFS_RESULTS)/5_route.sdc
	cp $(MECO_OUT)/synth/sched.v $(MECO_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/sched_func.sdc $(MECO_ORFS_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config_compact.mk) WORK_HOME=$(MECO_ORFS_WORK) \
		OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) do-finish do-gds
	rm -rf $(MECO_FINAL) && mkdir -p $(MECO_FINAL)
	cp $(MECO_ORFS_RESULTS)/6_final.gds $(MECO_FINAL)/sched.gds
	cp $(MECO_ORFS_RESULTS)/6_final.v $(MECO_FINAL)/sched.v
	cp $(MECO_ORFS_RESULTS)/6_final.sdc $(MECO_FINAL)/sched.sdc
	cp $(MECO_ORFS_RESULTS)/6_final.odb $(MECO_FINAL)/sched.odb
	SPEF_ODB=$(MECO_ORFS_RESULTS)/6_final.odb SPEF_DIR=$(abspath $(MECO_FINAL)) PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -exit flow/spef.tcl > $(MECO_FINAL)/spef.log 2>&1 || { tail -20 $(MECO_FINAL)/spef.log; exit 1; }
	cp $(MECO_ORFS_RESULTS)/6_final.def $@

meco: $(MECO_FINAL)/sched.def

.PHONY: meco-synth meco-map meco-map-bad meco-edit meco-route meco

# OWN CHECKS ON THE METAL-ONLY ECO LAYOUT
# Those of the compact block, on the ECO's final layout, netlist and RTL. The spare
# flip-flops were in the chains from the start, so the chain lengths are the start's.
$(eval $(call eco2_checks,MECO,$(MECO_OUT),$(MECO_SRC),constraints/sched_func.sdc,flow/config.mk flow/config_compact.mk,$(COMPACT_CHAINS)))

MECO_OWN_CHECKS = clock_report check_floorplan scan_shift xprop slvt_share views_sdc_check

# make meco-check-NAME runs one of them.
meco-check-clock_report meco-check-check_floorplan: meco-check-%: $(MECO_OUT)/checks/%
meco-check-scan_shift meco-check-xprop meco-check-slvt_share: meco-check-%: $(MECO_FINAL)/sched.def
	$(MAKE) --no-print-directory $* $(MECO_CHECK_VARS)
meco-check-views_sdc_check: $(MECO_OUT)/checks/views
	$(MAKE) --no-print-directory -o $(MECO_FINAL)/sched.def views_sdc_check $(MECO_CHECK_VARS)
meco-views: $(MECO_OUT)/checks/views

.PHONY: $(addprefix meco-check-,$(MECO_OWN_CHECKS)) meco-views \
	$(MECO_OUT)/checks/clock_report $(MECO_OUT)/checks/check_floorplan $(MECO_OUT)/checks/views
