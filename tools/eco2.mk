# OWN CHECKS ON A LAYOUT MADE BY AN ECO
# The checks of the start database, on the final layout, netlist and RTL of an ECO made on
# it (the metal-only ECO's), with the chain lengths that it keeps.
# $(1) level, $(2) output folder, $(3) patched source folder, $(4) functional SDC,
# $(5) flow settings for the floorplan check, $(6) chain lengths
define eco2_checks
$(1)_CHECK_VARS = CHECKS_OUT=$(2)/checks SCAN_NETLIST=$(2)/final/sched.v SCAN_LENGTHS=$(6) \
	SLVT_DESIGN=$(2)/final/sched.v XPROP_RTL_DIR=$(3)/rtl XPROP_NETLIST=$(2)/final/sched.v \
	FUNC_SDC_FILE=$(4) VIEWS_FROM=$(2)/final VIEWS=$(2)/views

$(2)/checks/clock_report: $(2)/final/sched.def
	@mkdir -p $(2)/checks
	CLOCK_DEF=$(2)/final/sched.def CLOCK_SDC=$(4) PLATFORM_DIR=$$(KIT_DIR) \
		CLOCK_SPEF_SS=$(2)/final/sched_ss.spef CLOCK_SPEF_TT=$(2)/final/sched_tt.spef CLOCK_SPEF_FF=$(2)/final/sched_ff.spef \
		$$(OPENROAD_VIEWER) -exit scripts/clock_report.tcl > $(2)/checks/clock_report.log 2>&1; status=$$$$?; \
		grep -E "^(corner|SS|TT|FF|FAIL|clock_report|note)" $(2)/checks/clock_report.log; \
		test $$$$status -eq 0 && grep -q "^clock_report: .* meets" $(2)/checks/clock_report.log

$(2)/checks/check_floorplan: $(2)/final/sched.def
	@mkdir -p $(2)/checks
	CHECK_DEF=$(2)/final/sched.def CHECK_STAGE=placed CHECK_CHAINS=$(6) FLOW_CONFIG="$(5)" PLATFORM_DIR=$$(KIT_DIR) \
		$$(OPENROAD_VIEWER) -exit scripts/check_floorplan.tcl > $(2)/checks/check_floorplan.log 2>&1; \
		status=$$$$?; grep -E "^(ok|FAIL|check_floorplan):" $(2)/checks/check_floorplan.log; \
		test $$$$status -eq 0 && grep -q "meets the targets" $(2)/checks/check_floorplan.log

# The check's make takes the final layout as built (-o), so that its variables, which
# make passes on in the environment, never reach a flow. Since -o also hides a changed
# layout from it, the views are kept with the digest of the DEF they were written from,
# and written again when that differs.
$(2)/checks/views: $(2)/final/sched.def
	@sha256sum $(2)/final/sched.def | cmp -s - $(2)/views/layout.sha256 || rm -rf $(2)/views
	$$(MAKE) --no-print-directory -o $(2)/final/sched.def $(2)/views/sched.lef $$($(1)_CHECK_VARS)
	@sha256sum $(2)/final/sched.def > $(2)/views/layout.sha256
endef

# DIAGNOSIS OF THE HOLD
# The two directed benches with +strict and the trace of the hold's terms bound in, on the
# released ECO RTL and on the second ECO's. The logs are read in the run record.
ECO2_DIAGNOSIS = $(ECO2_OUT)/diagnosis

eco2-diagnosis: eco2-src
	$(need_poppy)
	rm -rf $(ECO2_DIAGNOSIS) && mkdir -p $(ECO2_DIAGNOSIS)
	-$(POPPY) $(call xprop_sources,$(ECO_SRC)/rtl) tests/bench/hold_trace.sv tests/bench/sched_mode_write_tb.sv \
		--top sched_mode_write_tb +lead=1 +strict +period_ns=1.25 > $(ECO2_DIAGNOSIS)/released_mode_write.log 2>&1
	-$(POPPY) $(call xprop_sources,$(ECO_SRC)/rtl) tests/bench/hold_trace.sv tests/bench/sched_held_write_tb.sv \
		--top sched_held_write_tb +strict +period_ns=1.25 > $(ECO2_DIAGNOSIS)/released_held_write.log 2>&1
	-$(POPPY) $(call xprop_sources,$(ECO2_SRC)/rtl) tests/bench/hold_trace.sv tests/bench/sched_mode_write_tb.sv \
		--top sched_mode_write_tb +lead=1 +strict +period_ns=1.25 > $(ECO2_DIAGNOSIS)/changed_mode_write.log 2>&1
	-$(POPPY) $(call xprop_sources,$(ECO2_SRC)/rtl) tests/bench/hold_trace.sv tests/bench/sched_held_write_tb.sv \
		--top sched_held_write_tb +strict +period_ns=1.25 > $(ECO2_DIAGNOSIS)/changed_held_write.log 2>&1
	grep -hE "^trace: table write|^case|: write in cycle|^BENCH" $(ECO2_DIAGNOSIS)/*.log

# STRICT DIRECTED BENCHES
# Both benches with +strict pass on the two new RTLs. The bad case: on each released RTL
# some run fails with +strict and every run passes without it, so that only an early
# release can fail them.
ECO2_STRICT = $(ECO2_OUT)/strict

eco2-strict: eco2-src s1000-eco2-src
	$(need_poppy)
	rm -rf $(ECO2_STRICT)
	python3 scripts/strict_runs.py --sim "$(POPPY)" --out $(ECO2_STRICT) --expect pass \
		eco2:$(ECO2_SRC)/rtl:1.25 s1000_eco2:$(S1000_ECO2_SRC)/rtl:1.0

eco2-strict-bad: eco-src s1000-src
	$(need_poppy)
	rm -rf $(ECO2_STRICT)_bad
	python3 scripts/strict_runs.py --sim "$(POPPY)" --out $(ECO2_STRICT)_bad --expect refuse \
		frozen:rtl:1.25 eco:$(ECO_SRC)/rtl:1.25 s1000:$(S1000_SRC)/rtl:1.0

.PHONY: eco2-diagnosis eco2-strict eco2-strict-bad
