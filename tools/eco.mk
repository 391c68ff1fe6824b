# The ECO on the frozen routed database: synthesis of the patched RTL (gatesyn), the
# netlist patch, its placement and routing (laypnr, flow/eco.tcl) and the finishing
# steps of the flow. The frozen layout is the start and is never rebuilt here.

ECO_FLOW = $(ECO_OUT)/flow
ECO_FINAL = $(ECO_OUT)/final
# The patched sources exist only once their rule has run, so the list is taken in the shell.
ECO_RTL = $$(ls $(ECO_SRC)/rtl/sched_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | grep -v /sched_pkg.sv | sort)
ECO_ORFS_WORK = $(abspath $(ECO_OUT))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/asap7/sched/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
SS_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
	$(KIT_DIR)/lib/NLDM/fakeregfile_32x46.lib

# The RTL change assigns u_fence.holds[39:30] (the rd_after_wr field). Random responses
# find most of those bits, and the pattern names the rest.
ECO_TAKE = u_fence\.holds\[3[0-9]\]

.PHONY: eco-synth eco-patch eco-route eco-final eco

# SYNTHESIS OF THE PATCHED RTL
$(ECO_OUT)/stamps/synth: $(ECO_OUT)/design.json tools/synth.tcl constraints/sched_func.sdc FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) tools/synth.tcl constraints/sched_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/synth/sched.v: $(ECO_OUT)/stamps/synth
	rm -rf $(ECO_OUT)/synth && mkdir -p $(ECO_OUT)/synth
	gatesyn tools/synth.tcl $(ECO_OUT)/synth constraints/sched_func.sdc $(ECO_RTL) \
		> $(ECO_OUT)/synth/synth.log 2>&1 || { tail -30 $(ECO_OUT)/synth/synth.log; exit 1; }
	tclsh tools/unit_cells.tcl $(ECO_OUT)/synth > $(ECO_OUT)/synth/unit_cells.log 2>&1 \
		|| { tail -20 $(ECO_OUT)/synth/unit_cells.log; exit 1; }

eco-synth: $(ECO_OUT)/synth/sched.v

# NETLIST PATCH
$(ECO_OUT)/stamps/patch: $(ECO_OUT)/synth/sched.v $(FINAL)/sched.def scripts/eco_patch.py FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo 'take $(ECO_TAKE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/patch/edits.tcl: $(ECO_OUT)/stamps/patch
	rm -rf $(ECO_OUT)/patch && mkdir -p $(ECO_OUT)/patch
	python3 scripts/eco_patch.py --routed $(FINAL)/sched.v --patched $(ECO_OUT)/synth/sched.v \
		--liberty $(SS_LIBERTY) --take '$(ECO_TAKE)' --tcl $@ --report $(ECO_OUT)/patch/report.txt
	grep -v "^  " $(ECO_OUT)/patch/report.txt

eco-patch: $(ECO_OUT)/patch/edits.tcl

# PLACEMENT AND ROUTING OF THE PATCH
$(ECO_OUT)/stamps/route: $(ECO_OUT)/stamps/patch $(ECO_OUT)/patch/edits.tcl flow/eco.tcl flow/parasitics.tcl FORCE
	$(stamp)

$(ECO_FLOW)/eco_route.odb: $(ECO_OUT)/stamps/route
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)
	ECO_OUT=$(abspath $(ECO_FLOW)) ECO_START=$(abspath $(FINAL))/sched.odb ECO_EDITS=$(abspath $(ECO_OUT))/patch/edits.tcl \
		ECO_SDC=$(abspath constraints/sched_func.sdc) PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 \
		|| { tail -30 $(ECO_FLOW)/eco.log; exit 1; }
	grep -E "^eco:|DRT-0199|DPL-0001" $(ECO_FLOW)/eco.log | tail -12

eco-route: $(ECO_FLOW)/eco_route.odb

# FINISHING
# The flow's own final report and GDS merge, in a work folder of the ECO's own.
$(ECO_FINAL)/sched.def: $(ECO_FLOW)/eco_route.odb flow/spef.tcl
	rm -rf $(ECO_ORFS_WORK) && mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_FLOW)/eco_route.odb $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	cp $(ECO_OUT)/synth/sched.v $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/sched_func.sdc $(ECO_ORFS_RESULTS)/1_2_yosys.sdc
	$(ECO_ORFS) do-finish do-gds
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_FINAL)/sched.gds
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_FINAL)/sched.v
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO_FINAL)/sched.sdc
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_FINAL)/sched.odb
	SPEF_ODB=$(ECO_ORFS_RESULTS)/6_final.odb SPEF_DIR=$(abspath $(ECO_FINAL)) PLATFORM_DIR=$(KIT_DIR) \
		$(PNR_EXE) -exit flow/spef.tcl > $(ECO_FINAL)/spef.log 2>&1 || { tail -20 $(ECO_FINAL)/spef.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/6_final.def $@

eco-final: $(ECO_FINAL)/sched.def
eco: eco-final

# OWN CHECKS ON THE ECO LAYOUT
# Insertion and skew, and the floorplan and scan targets, on the ECO's final DEF.
ECO_CHECKS = $(ECO_OUT)/checks

eco_clock_report: $(ECO_FINAL)/sched.def
	@mkdir -p $(ECO_CHECKS)
	CLOCK_DEF=$(ECO_FINAL)/sched.def CLOCK_SDC=constraints/sched_func.sdc PLATFORM_DIR=$(KIT_DIR) \
		CLOCK_SPEF_SS=$(ECO_FINAL)/sched_ss.spef CLOCK_SPEF_TT=$(ECO_FINAL)/sched_tt.spef CLOCK_SPEF_FF=$(ECO_FINAL)/sched_ff.spef \
		$(OPENROAD_VIEWER) -exit scripts/clock_report.tcl > $(ECO_CHECKS)/clock_report.log 2>&1; status=$$?; \
		grep -E "^(corner|SS|TT|FF|FAIL|clock_report|note)" $(ECO_CHECKS)/clock_report.log; \
		test $$status -eq 0 && grep -q "^clock_report: .* meets" $(ECO_CHECKS)/clock_report.log

eco_check_floorplan: $(ECO_FINAL)/sched.def
	@mkdir -p $(ECO_CHECKS)
	CHECK_DEF=$(ECO_FINAL)/sched.def CHECK_STAGE=placed CHECK_CHAINS=$(ECO_CHAINS) $(CHECK_FLOORPLAN) \
		> $(ECO_CHECKS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|check_floorplan):" $(ECO_CHECKS)/check_floorplan.log; \
		test $$status -eq 0 && grep -q "meets the targets" $(ECO_CHECKS)/check_floorplan.log

# The ECO layout held to the frozen chain lengths must be refused for them.
eco_check_floorplan_bad: $(ECO_FINAL)/sched.def
	@mkdir -p $(ECO_CHECKS)
	CHECK_DEF=$(ECO_FINAL)/sched.def CHECK_STAGE=placed CHECK_CHAINS=$(FROZEN_CHAINS) $(CHECK_FLOORPLAN) \
		> $(ECO_CHECKS)/check_floorplan_bad.log 2>&1; \
		status=$$?; grep -E "^(FAIL|check_floorplan):" $(ECO_CHECKS)/check_floorplan_bad.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL: chain lengths .* are not the database's" $(ECO_CHECKS)/check_floorplan_bad.log; then \
			echo "check_floorplan refuses the ECO layout against the frozen chain lengths, as it must"; \
		else echo "check_floorplan did not refuse the ECO layout against the frozen chain lengths"; exit 1; fi

# SCAN SHIFT BAD CASES FROM THE ECO NETLIST
# One added register's SI left open, the SI nets of the first and last added registers
# exchanged, and one added register without scan pins. The trace must refuse each.
ECO_SCAN_BAD = $(ECO_CHECKS)/scan_shift_bad
ECO_SCAN_REGS = active_param\[8[0-7]\]

eco_scan_shift_bad: $(ECO_FINAL)/sched.def
	rm -rf $(ECO_SCAN_BAD) && mkdir -p $(ECO_SCAN_BAD)
	@status=0; \
	for case in open:"the path ends" swap:"^trace: FAIL chain" plain:"registers have no scan input"; do \
		name=$${case%%:*}; want=$${case#*:}; \
		python3 tests/cases/scan_break.py $$name $(ECO_FINAL)/sched.v $(ECO_SCAN_BAD)/$$name.v '$(ECO_SCAN_REGS)' || exit 1; \
		$(CHECK_MAKE) scan_shift SCAN_NETLIST=$(ECO_SCAN_BAD)/$$name.v SCAN_OUT=$(ECO_SCAN_BAD)/$$name \
			SCAN_LENGTHS=$(ECO_CHAINS) > $(ECO_SCAN_BAD)/$$name.log 2>&1; result=$$?; \
		grep -E "FAIL" $(ECO_SCAN_BAD)/$$name.log; \
		if [ $$result -ne 0 ] && grep -q "$$want" $(ECO_SCAN_BAD)/$$name.log; then \
			echo "scan_shift refuses the $$name case, as it must"; \
		else echo "scan_shift did not refuse $(ECO_SCAN_BAD)/$$name.v"; status=1; fi; \
	done; exit $$status

.PHONY: eco_clock_report eco_check_floorplan eco_check_floorplan_bad eco_scan_shift_bad

# ECO BENCH ON THE FROZEN RTL
# The patched bench must refuse the frozen RTL in its erratum run: the frozen re-time hold
# uses the old tWTR_L only.
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,tb/sched_tb_pkg.sv tb/sched_dfi_checker.sv tb/sched_notice_checker.sv \
	tb/sched_scoreboard.sv tb/sched_policy_checker.sv tb/sched_tb.sv) $(wildcard rtl/sim/*.v)

eco-bench-frozen-rtl: eco-src
	$(need_poppy)
	@mkdir -p $(ECO_CHECKS)
	@$(POPPY) $(RTL_FILES) $(ECO_BENCH_FILES) --top sched_tb +test=erratum +period_ns=1.25 \
		> $(ECO_CHECKS)/bench_frozen_rtl.log 2>&1; status=$$?; \
		grep -m 2 -E "re-time hold ended" $(ECO_CHECKS)/bench_frozen_rtl.log; grep -E "^BENCH" $(ECO_CHECKS)/bench_frozen_rtl.log; \
		if grep -q "^BENCH FAIL" $(ECO_CHECKS)/bench_frozen_rtl.log && ! grep -q "^BENCH PASS" $(ECO_CHECKS)/bench_frozen_rtl.log \
			&& grep -q "before the re-time hold ended" $(ECO_CHECKS)/bench_frozen_rtl.log; then \
			echo "the erratum run refuses the frozen RTL, as it must"; \
		else echo "the erratum run did not refuse the frozen RTL (simulator exit $$status)"; exit 1; fi

.PHONY: eco-bench-frozen-rtl

# PICTURE OF THE ECO'S SCAN LINKS
# The ECO layout around the added registers, coloured by unit, with the added
# registers in the selection colour.
ECO_IMAGE = runs/sched_eco_scan.png

$(ECO_IMAGE): $(ECO_FINAL)/sched.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$(abspath $(ECO_OUT))/eco_scan.png \
		IMAGE_UNITS=1 IMAGE_RESOLUTION=0.025 IMAGE_AREA="98 11 116 26" IMAGE_MARK='u_tables.active_param??8?*' \
		$(OPENROAD_VIEWER) -gui -no_settings flow/image.tcl > $(ECO_OUT)/eco_image.log 2>&1
	convert $(ECO_OUT)/eco_scan.png -alpha off -colors 64 PNG8:$@
	test -s $@ && test $$(stat -c %s $@) -lt 1048576

eco_image: $(ECO_IMAGE)

.PHONY: eco_image

# HAND-OFF VIEWS OF THE ECO
# The frozen design's view rule, on the ECO's final folder. make views builds both.
ECO_VIEW_VARS = VIEWS_FROM=$(ECO_FINAL) VIEWS=$(ECO_OUT)/views

eco-views: $(ECO_FINAL)/sched.def
	$(MAKE) --no-print-directory $(ECO_OUT)/views/sched.lef $(ECO_VIEW_VARS)

eco_views_sdc_check: eco-views
	$(MAKE) --no-print-directory views_sdc_check $(ECO_VIEW_VARS)

views: eco-views

.PHONY: eco-views eco_views_sdc_check
