CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# CELL MODELS
# The kit models only RVT. dff.v is left out because it defines three flops of the SEQ
# file again. LVT and SLVT cells are modelled from their Liberty functions at run time.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
KIT_MODELS = $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(ASAP7_DIR)/verilog/stdcell/empty.v)
KIT_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
OWN_MODELS = rtl/sim/fakeregfile_32x46.v rtl/sim/ICGx4_ASAP7_75t_SL.v

POPPY = poppy sim --timescale 1ns/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS)
POPPY_GATES = $(POPPY) -nospecify $(addprefix -v ,$(KIT_MODELS))

define need_poppy
	@command -v poppy > /dev/null || { echo "$@: FAIL poppy is not on PATH"; exit 1; }
endef

define need_kit
	$(need_poppy)
	@test -n "$(FLOW_HOME)" -a -n "$(KIT_MODELS)" || { echo "$@: FAIL no asap7 cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@test $(words $(KIT_LIBERTY)) -eq 15 || { echo "$@: FAIL expected 15 asap7 Liberty files, found $(words $(KIT_LIBERTY))"; exit 1; }
endef

# $(1) netlist, $(2) model file to write
define cell_models
	@python3 tests/scan/models/cell_models.py --netlist $(1) --models $(KIT_MODELS) $(OWN_MODELS) \
		--liberty $(KIT_LIBERTY) -o $(2)
endef

.PHONY: scan_shift scan_shift_bad xprop xprop_rtl xprop_netlist xprop_bad slvt_share slvt_share_bad

# SCAN SHIFT
# The trace holds the netlist to its database's chain lengths (SCAN_LENGTHS, chain 0 first)
# and lets only the reset synchronizer's two registers stay outside the chains.
SCAN_NETLIST ?= build/flow/place.v
SCAN_OUT ?= $(CHECKS_OUT)/scan_shift
SCAN_LENGTHS ?= $(FROZEN_CHAINS)
SCAN_UNSCANNED = u_reset_sync\.

scan_shift:
	$(need_kit)
	@test -s $(SCAN_NETLIST) || { echo "scan_shift: FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -n "$(SCAN_LENGTHS)" || { echo "scan_shift: FAIL no chain lengths in SCAN_LENGTHS"; exit 1; }
	rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	@python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) --liberty $(KIT_LIBERTY) --out $(SCAN_OUT) \
		--lengths $(SCAN_LENGTHS) --unscanned '$(SCAN_UNSCANNED)' > $(SCAN_OUT)/trace.log 2>&1; status=$$?; cat $(SCAN_OUT)/trace.log; exit $$status
	$(call cell_models,$(SCAN_NETLIST),$(SCAN_OUT)/cell_models.v)
	@echo "scan_shift: simulating $(SCAN_NETLIST) in shift mode"
	@$(POPPY_GATES) +incdir+$(SCAN_OUT) tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_OUT)/cell_models.v \
		$(OWN_MODELS) --top scan_shift_tb > $(SCAN_OUT)/sim.log 2>&1; status=$$?; \
		grep -E "^chain |cycles at|not quiet|SCAN SHIFT" $(SCAN_OUT)/sim.log; \
		test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_OUT)/sim.log \
		|| { echo "scan_shift: FAIL, simulator exit $$status (see $(SCAN_OUT)/sim.log)"; exit 1; }

# One chain cut at a scan input, caught by the trace, and one flop whose scan enable is
# tied low, which only the shift shows.
SCAN_BAD = $(CHECKS_OUT)/scan_shift_bad

scan_shift_bad:
	@test -s $(SCAN_NETLIST) || { echo "scan_shift_bad: FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_break.py cut $(SCAN_NETLIST) $(SCAN_BAD)/cut.v
	python3 tests/cases/scan_break.py enable $(SCAN_NETLIST) $(SCAN_BAD)/enable.v
	@$(CHECK_MAKE) scan_shift SCAN_NETLIST=$(SCAN_BAD)/cut.v SCAN_OUT=$(SCAN_BAD)/cut > $(SCAN_BAD)/cut.log 2>&1; \
		status=$$?; grep -E "FAIL" $(SCAN_BAD)/cut.log; \
		if [ $$status -ne 0 ] && grep -q "^trace: FAIL chain" $(SCAN_BAD)/cut.log; then \
			echo "scan_shift refuses the cut chain, as it must"; \
		else echo "scan_shift did not refuse $(SCAN_BAD)/cut.v"; exit 1; fi
	@$(CHECK_MAKE) scan_shift SCAN_NETLIST=$(SCAN_BAD)/enable.v SCAN_OUT=$(SCAN_BAD)/enable > $(SCAN_BAD)/enable.log 2>&1; \
		status=$$?; grep -E "FAIL" $(SCAN_BAD)/enable.log; \
		if [ $$status -ne 0 ] && grep -q "SCAN SHIFT FAIL" $(SCAN_BAD)/enable.log; then \
			echo "scan_shift refuses the flop without scan enable, as it must"; \
		else echo "scan_shift did not refuse $(SCAN_BAD)/enable.v"; exit 1; fi

# UNKNOWN VALUES AFTER RESET
XPROP_RTL_DIR ?= rtl
XPROP_NETLIST ?= build/flow/synth/sched.v
XPROP_OUT ?= $(CHECKS_OUT)/xprop
xprop_sources = $(filter %/sched_pkg.sv,$(wildcard $(1)/*.sv)) \
	$(sort $(filter-out %/sched_pkg.sv,$(wildcard $(1)/*.sv))) $(wildcard $(1)/sim/*.v)

define xprop_verdict
	grep -E "unknown:|cycles checked|XPROP" $(1); \
	test $$status -eq 0 && grep -q "^XPROP PASS" $(1) \
	|| { echo "$@: FAIL, simulator exit $$status (see $(1))"; exit 1; }
endef

xprop: xprop_rtl xprop_netlist

xprop_rtl:
	$(need_poppy)
	@test -f $(XPROP_RTL_DIR)/sched_pkg.sv || { echo "xprop_rtl: FAIL no RTL in $(XPROP_RTL_DIR)"; exit 1; }
	mkdir -p $(XPROP_OUT)
	@echo "xprop_rtl: simulating the RTL in $(XPROP_RTL_DIR)"
	@$(POPPY) $(call xprop_sources,$(XPROP_RTL_DIR)) tests/xprop/xprop_tb.sv --top xprop_tb \
		> $(XPROP_OUT)/rtl.log 2>&1; status=$$?; $(call xprop_verdict,$(XPROP_OUT)/rtl.log)

xprop_netlist:
	$(need_kit)
	@test -s $(XPROP_NETLIST) || { echo "xprop_netlist: FAIL no netlist $(XPROP_NETLIST)"; exit 1; }
	mkdir -p $(XPROP_OUT)
	$(call cell_models,$(XPROP_NETLIST),$(XPROP_OUT)/cell_models.v)
	@echo "xprop_netlist: simulating $(XPROP_NETLIST)"
	@$(POPPY_GATES) $(XPROP_NETLIST) $(XPROP_OUT)/cell_models.v $(OWN_MODELS) tests/xprop/xprop_tb.sv --top xprop_tb \
		> $(XPROP_OUT)/netlist.log 2>&1; status=$$?; $(call xprop_verdict,$(XPROP_OUT)/netlist.log)

XPROP_BAD = $(CHECKS_OUT)/xprop_bad

xprop_bad:
	rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)
	python3 tests/cases/lost_reset.py rtl $(XPROP_BAD)/rtl
	@$(CHECK_MAKE) xprop_rtl XPROP_RTL_DIR=$(XPROP_BAD)/rtl XPROP_OUT=$(XPROP_BAD) > $(XPROP_BAD)/make.log 2>&1; \
		status=$$?; grep -E "unknown:|XPROP" $(XPROP_BAD)/rtl.log; \
		if [ $$status -ne 0 ] && grep -q "XPROP FAIL: unknown control outputs" $(XPROP_BAD)/rtl.log; then \
			echo "xprop refuses the RTL with a reset removed, as it must"; \
		else echo "xprop did not refuse $(XPROP_BAD)/rtl"; exit 1; fi

# SLVT SHARE
SLVT_DESIGN ?= build/flow/place.v

slvt_share:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/slvt_share.py $(SLVT_DESIGN) > $(CHECKS_OUT)/slvt_share.log 2>&1; \
		status=$$?; cat $(CHECKS_OUT)/slvt_share.log; exit $$status

slvt_share_bad:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS_OUT)/slvt_share_bad.log 2>&1; \
		status=$$?; cat $(CHECKS_OUT)/slvt_share_bad.log; \
		if [ $$status -eq 1 ] && grep -q "FAIL SLVT is" $(CHECKS_OUT)/slvt_share_bad.log; then \
			echo "slvt_share refuses tests/cases/slvt_heavy.v, as it must"; \
		else echo "slvt_share did not refuse tests/cases/slvt_heavy.v"; exit 1; fi
