# Synthesis (gatesyn), place and route (laypnr under OpenROAD-flow-scripts) and the
# equivalence check (eqcheck). Outputs go to build/flow. A stage is redone when the
# content of one of its inputs changes, not its date.

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 8
PNR_EXE := /usr/local/bin/laypnr
OPENROAD_VIEWER := openroad

RTL_DIR ?= rtl
RTL_FILES = $(filter %/sched_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) $(sort $(filter-out %/sched_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC_FILE ?= constraints/sched_func.sdc
SHIFT_SDC_FILE ?= constraints/sched_shift.sdc
FLOW_CHAINS ?= $(FROZEN_CHAINS)
CHECK_FLOW_CONFIG ?= flow/config.mk
FLOW_SCRIPTS = $(FLOW_CONFIG) flow/parasitics.tcl flow/outline.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/scan_stitch.tcl flow/report_place.tcl
CTS_SCRIPTS = flow/clock_trunk.tcl flow/clock_repair.tcl
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/sched/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/sched/base
KIT_DIR = $(FLOW_HOME)/platforms/asap7

ORFS_WORK = $(abspath $(FLOW_OUT))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/sched/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_OUT))/synth/sched.v \
	CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" CLOCK_TAP_OPTIONS="$(CLOCK_TAP_OPTIONS)"

# Tree builder limits, laypnr's own options: a slew of 70 ps at the registers (SS),
# and 40 ps of skew between registers for the tap trees.
CLOCK_TREE_OPTIONS = -max_slew 70
CLOCK_TAP_OPTIONS = -max_skew 40

# Content stamps: the file is rewritten only when the sums of its inputs change.
# Each stage's stamp also holds the one before it, because a rerun of the
# floorplan empties the flow's work folder and every later stage must follow.
# The sums go to a file named by the shell's process, because makes that run side by
# side reach the same stamps, and a shared name let one remove the other's file.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && \
		if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: synth floorplan place cts grt congestion_map route final views views_sdc_check views_sdc_check_bad clock_report clock_report_bad image final_image check_floorplan check_floorplan_bad check_power check_power_bad equivalence FORCE
FORCE:
comma := ,

# SYNTHESIS
$(FLOW_OUT)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC_FILE) FORCE
	$(stamp)

$(FLOW_OUT)/synth/sched.v: $(FLOW_OUT)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(FLOW_OUT)/synth && mkdir -p $(FLOW_OUT)/synth
	gatesyn tools/synth.tcl $(FLOW_OUT)/synth $(FUNC_SDC_FILE) $(RTL_FILES) \
		> $(FLOW_OUT)/synth/synth.log 2>&1 || { tail -30 $(FLOW_OUT)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001|Warning" $(FLOW_OUT)/synth/synth.log || true
	tclsh tools/unit_cells.tcl $(FLOW_OUT)/synth > $(FLOW_OUT)/synth/unit_cells.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/synth/unit_cells.log; exit 1; }
	cat $(FLOW_OUT)/synth/unit_cells.txt

synth: $(FLOW_OUT)/synth/sched.v

# FLOORPLAN
$(FLOW_OUT)/stamps/floorplan: $(FLOW_OUT)/synth/sched.v $(FLOW_SCRIPTS) $(FUNC_SDC_FILE) FORCE
	$(stamp)

$(FLOW_OUT)/floorplan.def: $(FLOW_OUT)/stamps/floorplan
	rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_OUT)/synth/sched.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$(abspath $@) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null

floorplan: $(FLOW_OUT)/floorplan.def

# PLACEMENT
$(FLOW_OUT)/stamps/place: $(FLOW_OUT)/stamps/floorplan $(FLOW_OUT)/floorplan.def $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(FLOW_OUT)/place.def: $(FLOW_OUT)/stamps/place
	$(ORFS) do-place
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$(abspath $@) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb VERILOG_FILE=$(abspath $(FLOW_OUT))/place.v $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > /dev/null
	cp $(ORFS_WORK)/reports/asap7/sched/base/sched_place_*.rpt $(FLOW_OUT)/
	cat $(FLOW_OUT)/sched_place_summary.rpt $(FLOW_OUT)/sched_place_cells.rpt

place: $(FLOW_OUT)/place.def

# CLOCK TREE
# The tree builder's options are stamped as values, so that other edits of this file
# leave the tree alone.
$(FLOW_OUT)/stamps/cts: $(FLOW_OUT)/stamps/place $(FLOW_OUT)/place.def $(FLOW_CONFIG) $(CTS_SCRIPTS) $(FUNC_SDC_FILE) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo 'tree $(CLOCK_TREE_OPTIONS) taps $(CLOCK_TAP_OPTIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/cts.def: $(FLOW_OUT)/stamps/cts
	$(ORFS) do-cts
	ODB_FILE=$(ORFS_RESULTS)/4_cts.odb DEF_FILE=$(abspath $@) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	cp $(ORFS_WORK)/reports/asap7/sched/base/4_clock_skew.rpt $(FLOW_OUT)/sched_cts_skew.rpt
	grep -E "^(Clock trunk|Clock repair):|worst slack|^tns" $(ORFS_WORK)/logs/asap7/sched/base/4_1_cts.log

cts: $(FLOW_OUT)/cts.def

# ROUTING
# Global route, detailed route on M1 to M7 and filler cells. ASAP7's technology
# LEF has no antenna rules, so the antenna check finds nothing by construction.
$(FLOW_OUT)/stamps/route: $(FLOW_OUT)/stamps/cts $(FLOW_OUT)/cts.def FORCE
	$(stamp)

$(FLOW_OUT)/route.def: $(FLOW_OUT)/stamps/route
	$(ORFS) do-route
	ODB_FILE=$(ORFS_RESULTS)/5_route.odb DEF_FILE=$(abspath $@) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	grep -hE "GRT-0096|overflow|worst slack|^tns" $(ORFS_LOGS)/5_1_grt.log | tail -8
	grep -hE "DRT-0199|Number of violations|violations" $(ORFS_LOGS)/5_2_route.log | tail -4

route: $(FLOW_OUT)/route.def

# A global route of the clocked placement alone, for trials of an outline: the flow's
# global route step with its timing repair, and nothing after it.
$(FLOW_OUT)/grt.log: $(FLOW_OUT)/stamps/route $(FLOW_OUT)/cts.def
	$(ORFS) do-grt
	cp $(ORFS_LOGS)/5_1_grt.log $@
	grep -hE "GRT-0096|overflow|worst slack|^tns" $@ | tail -8

grt: $(FLOW_OUT)/grt.log

# CONGESTION MAP
# The global router's usage and capacity of each gcell, read from the database after
# global routing, drawn by scripts/congestion_map.py in windows of 4 x 4 gcells.
CONGESTION_MAP ?= $(FLOW_OUT)/congestion.png

congestion_map: $(FLOW_OUT)/grt.log flow/congestion.tcl scripts/congestion_map.py
	CONGESTION_ODB=$(ORFS_RESULTS)/5_1_grt.odb CONGESTION_CSV=$(abspath $(FLOW_OUT))/congestion.csv \
		$(PNR_EXE) -exit flow/congestion.tcl > $(FLOW_OUT)/congestion.log 2>&1 || { tail -20 $(FLOW_OUT)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_OUT)/congestion.csv 4 $(CONGESTION_MAP)

# FINISHING
# GDS, final DEF, netlist and SDC from the flow, SPEF for each corner.
FINAL = $(FLOW_OUT)/final

$(FLOW_OUT)/stamps/final: $(FLOW_OUT)/stamps/route $(FLOW_OUT)/route.def flow/spef.tcl FORCE
	$(stamp)

$(FINAL)/sched.def: $(FLOW_OUT)/stamps/final
	$(ORFS) do-finish do-gds
	rm -rf $(FINAL) && mkdir -p $(FINAL)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/sched.def.new
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/sched.gds
	cp $(ORFS_RESULTS)/6_final.v $(FINAL)/sched.v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL)/sched.sdc
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL)/sched.odb
	SPEF_ODB=$(ORFS_RESULTS)/6_final.odb SPEF_DIR=$(abspath $(FINAL)) PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -exit flow/spef.tcl > $(FINAL)/spef.log 2>&1 || { tail -20 $(FINAL)/spef.log; exit 1; }
	mv $(FINAL)/sched.def.new $@

final: $(FINAL)/sched.def

# HAND-OFF VIEWS
# Each Liberty model is written in a session of its own, from an SDC without
# set_driving_cell. The mode SDCs are written at SS by OpenROAD from the final DEF:
# in laypnr, sdc.tcl falls back to procs of its own, which refer the port budgets to
# another register than OpenROAD does, and OpenROAD can't read
# laypnr's database.
# VIEWS_FROM and VIEWS let an ECO layout's final folder get the same views.
VIEWS_FROM ?= $(FINAL)
VIEWS ?= $(FLOW_OUT)/views
VIEW_ENV = VIEW_DIR=$(abspath $(VIEWS)) PLATFORM_DIR=$(KIT_DIR)

$(VIEWS)/sched.lef: $(VIEWS_FROM)/sched.def flow/views.tcl $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $(FUNC_SDC_FILE) > $(VIEWS)/sched_views.sdc
	cp $(VIEWS_FROM)/sched.v $(VIEWS_FROM)/sched.gds $(VIEWS)/
	for corner in ss tt ff; do cp $(VIEWS_FROM)/sched_$$corner.spef $(VIEWS)/; done
	for corner in SS FF TT; do \
		$(VIEW_ENV) VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(VIEWS_FROM))/sched.odb VIEW_SDC=$(abspath $(VIEWS))/sched_views.sdc \
			$(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func:$(FUNC_SDC_FILE) shift:$(SHIFT_SDC_FILE); do \
		sdc=$${mode#*:}; mode=$${mode%%:*}; \
		$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_DEF=$(abspath $(VIEWS_FROM))/sched.def \
		VIEW_SDC=$(abspath .)/$$sdc \
			$(OPENROAD_VIEWER) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS)/views_$$mode.log 2>&1; \
		test -s $(VIEWS)/sched_$$mode.sdc || { tail -20 $(VIEWS)/views_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS)

views: $(VIEWS)/sched.lef

# HAND-OFF SDC CHECK
# Each written SDC is read alone by OpenROAD on the final DEF and the SS SPEF and
# must give the worst setup and hold slack, and the slack of every port, of its
# source SDC within 0.01 ps. The bad case moves the output budget of dfi0_cmd[0] from 625 to 600 ps.
SDC_CHECK_DIR = $(VIEWS)/sdc_check
SDC_CHECK = PLATFORM_DIR=$(KIT_DIR) CHECK_CORNER=SS CHECK_DEF=$(VIEWS_FROM)/sched.def CHECK_SPEF=$(VIEWS)/sched_ss.spef \
	$(OPENROAD_VIEWER) -threads $(FLOW_THREADS) -exit scripts/views_sdc_check.tcl

$(SDC_CHECK_DIR)/func.figures: $(FUNC_SDC_FILE)
$(SDC_CHECK_DIR)/shift.figures: $(SHIFT_SDC_FILE)
$(SDC_CHECK_DIR)/%.figures: $(VIEWS)/sched.lef scripts/views_sdc_check.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	CHECK_SDC=$(if $(filter func,$*),$(FUNC_SDC_FILE),$(SHIFT_SDC_FILE)) CHECK_FIGURES=$@.new $(SDC_CHECK) > $(SDC_CHECK_DIR)/$*_source.log 2>&1 \
		|| { tail -20 $(SDC_CHECK_DIR)/$*_source.log; exit 1; }
	grep "^views_sdc_check" $(SDC_CHECK_DIR)/$*_source.log
	mv $@.new $@

# $(1) mode, $(2) SDC to compare, $(3) log
define sdc_compare
	CHECK_SDC=$(2) CHECK_AGAINST=$(SDC_CHECK_DIR)/$(1).figures $(SDC_CHECK) > $(3) 2>&1; status=$$?; \
		grep -E "^(FAIL|views_sdc_check)" $(3); \
		test $$status -eq 0 && grep -q "^views_sdc_check: .* matches" $(3)
endef

views_sdc_check: $(SDC_CHECK_DIR)/func.figures $(SDC_CHECK_DIR)/shift.figures
	$(call sdc_compare,func,$(VIEWS)/sched_func.sdc,$(SDC_CHECK_DIR)/func.log)
	$(call sdc_compare,shift,$(VIEWS)/sched_shift.sdc,$(SDC_CHECK_DIR)/shift.log)

views_sdc_check_bad: $(SDC_CHECK_DIR)/func.figures
	sed -E '/\{dfi0_cmd\[0\]\}/s/^set_output_delay 625\.0000 /set_output_delay 600.0000 /' $(VIEWS)/sched_func.sdc > $(SDC_CHECK_DIR)/bad_func.sdc
	@$(call sdc_compare,func,$(SDC_CHECK_DIR)/bad_func.sdc,$(SDC_CHECK_DIR)/bad.log); status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^FAIL: port dfi0_cmd\[0\] " $(SDC_CHECK_DIR)/bad.log; then \
			echo "views_sdc_check refuses the moved output budget, as it must"; \
		else echo "views_sdc_check did not refuse $(SDC_CHECK_DIR)/bad_func.sdc"; exit 1; fi

# CLOCK REPORT
# Insertion delay and skew at SS, TT and FF on the final layout. The bad case
# tightens the limits and must be refused.
CLOCK_REPORT = CLOCK_DEF=$(FINAL)/sched.def CLOCK_SDC=$(FUNC_SDC_FILE) PLATFORM_DIR=$(KIT_DIR) \
	CLOCK_SPEF_SS=$(FINAL)/sched_ss.spef CLOCK_SPEF_TT=$(FINAL)/sched_tt.spef CLOCK_SPEF_FF=$(FINAL)/sched_ff.spef \
	$(OPENROAD_VIEWER) -exit scripts/clock_report.tcl

clock_report: $(FINAL)/sched.def
	$(CLOCK_REPORT) > $(FLOW_OUT)/clock_report.log 2>&1; status=$$?; \
		grep -E "^(corner|SS|TT|FF|FAIL|clock_report|note)" $(FLOW_OUT)/clock_report.log; \
		test $$status -eq 0 && grep -q "^clock_report: .* meets" $(FLOW_OUT)/clock_report.log

clock_report_bad: $(FINAL)/sched.def
	set -a && . tests/cases/clock_tight_limits.env && set +a && \
		$(CLOCK_REPORT) > $(FLOW_OUT)/clock_report_bad.log 2>&1; status=$$?; \
		grep -E "^(FAIL|clock_report)" $(FLOW_OUT)/clock_report_bad.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL: skew at" $(FLOW_OUT)/clock_report_bad.log; then \
			echo "clock_report refuses the tightened limits, as it must"; \
		else echo "clock_report did not refuse tests/cases/clock_tight_limits.env"; exit 1; fi

# LAYOUT PICTURE
$(FLOW_OUT)/place.png: $(FLOW_OUT)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_DEF=$< IMAGE_FILE=$@ \
		$(OPENROAD_VIEWER) -exit flow/image.tcl > $(FLOW_OUT)/place_image.log 2>&1
	test -s $@

image: $(FLOW_OUT)/place.png

# The README's picture of the final layout, with the cells coloured by unit. The GUI
# writes RGBA, and the alpha channel is dropped to keep the file under 1 MB.
FINAL_IMAGE ?= runs/sched_final.png

$(FINAL_IMAGE): $(FINAL)/sched.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$(abspath $(FLOW_OUT))/final_units.png \
		IMAGE_UNITS=1 IMAGE_RESOLUTION=0.2 $(OPENROAD_VIEWER) -gui -no_settings flow/image.tcl > $(FLOW_OUT)/final_image.log 2>&1
	convert $(FLOW_OUT)/final_units.png -alpha off -colors 64 PNG8:$@
	test -s $@ && test $$(stat -c %s $@) -lt 1048576

final_image: $(FINAL_IMAGE)

# FLOORPLAN CHECK
# Passes only on exit 0 and the script's closing line, for the floorplan and for the placed
# design. Both stages run, so that a miss at the floorplan still shows the placed findings.
CHECK_FLOORPLAN = FLOW_CONFIG="$(CHECK_FLOW_CONFIG)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD_VIEWER) -exit scripts/check_floorplan.tcl

check_floorplan: $(FLOW_OUT)/floorplan.def $(FLOW_OUT)/place.def
	CHECK_DEF=$(FLOW_OUT)/floorplan.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(FLOW_OUT)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_floorplan):" $(FLOW_OUT)/check_floorplan.log; \
		test $$status -eq 0 && grep -q "meets the targets" $(FLOW_OUT)/check_floorplan.log; floorplan=$$?; \
	CHECK_DEF=$(FLOW_OUT)/place.def CHECK_STAGE=placed CHECK_CHAINS=$(FLOW_CHAINS) $(CHECK_FLOORPLAN) > $(FLOW_OUT)/check_placed.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_floorplan):" $(FLOW_OUT)/check_placed.log; \
		test $$status -eq 0 && grep -q "meets the targets" $(FLOW_OUT)/check_placed.log; placed=$$?; \
	test $$floorplan -eq 0 && test $$placed -eq 0

# The committed case has one queue macro turned R180; the check must refuse it for that.
check_floorplan_bad:
	@mkdir -p $(FLOW_OUT)
	CHECK_DEF=tests/cases/rotated_macro.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(FLOW_OUT)/check_bad.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_floorplan):" $(FLOW_OUT)/check_bad.log; \
		if [ $$status -eq 1 ] && grep -q "is R180, expected" $(FLOW_OUT)/check_bad.log; then \
			echo "check_floorplan refuses the rotated macro, as it must"; \
		else echo "check_floorplan did not refuse tests/cases/rotated_macro.def"; exit 1; fi

# SUPPLY CHECK
# The supply nets of the placed database, every supply pin of its cells and macros against
# the global connection rules, and the grid of each supply net. Passes only on exit 0 and
# the script's closing line.
CHECK_POWER = $(PNR_EXE) -threads $(FLOW_THREADS) -exit scripts/check_power.tcl

check_power: $(FLOW_OUT)/place.def
	CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_REPORTS=$(FLOW_OUT)/check_power $(CHECK_POWER) > $(FLOW_OUT)/check_power.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_power):" $(FLOW_OUT)/check_power.log; \
		test $$status -eq 0 && grep -q "^check_power: .* the grid reaches them" $(FLOW_OUT)/check_power.log

# The frozen floorplan and placement are built again in a folder of their own with a copy
# of the grid hook that lacks the rule for the VDD pins. The check must refuse that placed
# database for the cells' VDD pins, which are left on no net. The VDDPE, VDDCE and VSSE
# rules name no pin of the kit's cells or of the register file, so dropping one of them
# changes nothing.
POWER_BAD = $(abspath $(CHECKS_OUT))/power_bad
POWER_BAD_RESULTS = $(POWER_BAD)/orfs/results/asap7/sched/base

check_power_bad: $(FLOW_OUT)/synth/sched.v
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD_RESULTS)
	sed '/-pin_pattern {^VDD\$$}/d' flow/pdn.tcl > $(POWER_BAD)/pdn.tcl
	@test $$(diff flow/pdn.tcl $(POWER_BAD)/pdn.tcl | grep -c '^<') -eq 1 \
		|| { echo "the copy of flow/pdn.tcl does not lack exactly one line"; exit 1; }
	cp $(FLOW_OUT)/synth/sched.v $(POWER_BAD_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC_FILE) $(POWER_BAD_RESULTS)/1_2_yosys.sdc
	$(ORFS) WORK_HOME=$(POWER_BAD)/orfs PDN_TCL=$(POWER_BAD)/pdn.tcl do-1_synth do-floorplan do-place \
		> $(POWER_BAD)/flow.log 2>&1 || { tail -20 $(POWER_BAD)/flow.log; exit 1; }
	@CHECK_DB=$(POWER_BAD_RESULTS)/3_place.odb CHECK_REPORTS=$(POWER_BAD) $(CHECK_POWER) > $(POWER_BAD)/check.log 2>&1; \
		status=$$?; grep -E "^(FAIL|check_power):" $(POWER_BAD)/check.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL: [0-9]* VDD pins on no net" $(POWER_BAD)/check.log; then \
			echo "check_power refuses the grid hook without the VDD rule, as it must"; \
		else echo "check_power did not refuse $(POWER_BAD_RESULTS)/3_place.odb for its VDD pins"; exit 1; fi

# EQUIVALENCE
# Placed netlist against the RTL, scan_en held at 0 and the scan outputs taken off both.
# eqcheck refuses links and inputs in its own folder, so it runs in the real path.
EQ_DIR = $(realpath $(FLOW_OUT))/equivalence
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

equivalence: $(FLOW_OUT)/place.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top sched $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --ignore-assertions \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb VERILOG_FILE=$(EQ_DIR)/in/place.v \
		$(PNR_EXE) -exit tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(FLOW_OUT)/synth/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/place.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'sched'"; echo "verilog_design2_top: 'sched'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"; \
	  echo "hints: ['in/stages']"; echo "threads: $(FLOW_THREADS)"; echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "eqcheck exit $$status"; test $$status -eq 0
