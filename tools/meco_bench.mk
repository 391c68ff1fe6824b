# METAL-ONLY ECO BENCH
# The tRAS hold bench with +strict on the metal-only ECO's RTL. The bad case runs it on
# release 1.4's RTL, the second ECO's sources, where it must fail with +strict on the
# tRAS rule and pass without it, so that only the rule can fail it there.
MECO_BENCH_OUT = $(MECO_OUT)/bench
MECO_BENCH_LINES = ^case|PREs checked|^BENCH

# $(1) RTL folder, then the plusargs
meco_bench_run = $(POPPY) $(call xprop_sources,$(1)) tests/bench/sched_tras_hold_tb.sv --top sched_tras_hold_tb \
	+period_ns=1.25

# $(1) log
define meco_bench_passed
test $$status -eq 0 && test "$$(grep -c '^BENCH' $(1))" -eq 1 && grep -q '^BENCH PASS' $(1)
endef

.PHONY: meco-strict meco-strict-bad meco-form meco-form-bad

meco-strict: meco-src
	$(need_poppy)
	@test -f meco/rtl.patch || { echo "meco-strict: FAIL no meco/rtl.patch, so $(MECO_SRC) holds release 1.4's RTL"; exit 1; }
	@mkdir -p $(MECO_BENCH_OUT)
	@$(call meco_bench_run,$(MECO_SRC)/rtl) +strict > $(MECO_BENCH_OUT)/strict.log 2>&1; status=$$?; \
		grep -E "$(MECO_BENCH_LINES)" $(MECO_BENCH_OUT)/strict.log; \
		if $(call meco_bench_passed,$(MECO_BENCH_OUT)/strict.log); then \
			echo "meco-strict: the tRAS hold bench passes with +strict on $(MECO_SRC)/rtl"; \
		else echo "meco-strict: FAIL, simulator exit $$status (see $(MECO_BENCH_OUT)/strict.log)"; exit 1; fi

meco-strict-bad: eco2-src
	$(need_poppy)
	@mkdir -p $(MECO_BENCH_OUT)
	@$(call meco_bench_run,$(ECO2_SRC)/rtl) > $(MECO_BENCH_OUT)/bad.log 2>&1; status=$$?; \
		$(call meco_bench_run,$(ECO2_SRC)/rtl) +strict > $(MECO_BENCH_OUT)/bad_strict.log 2>&1; \
		grep -E "$(MECO_BENCH_LINES)" $(MECO_BENCH_OUT)/bad.log; grep -E "^BENCH" $(MECO_BENCH_OUT)/bad_strict.log; \
		early=$$(grep -c "^note: .* inside tRAS .* of the table in force at the ACT" $(MECO_BENCH_OUT)/bad.log); \
		if ! $(call meco_bench_passed,$(MECO_BENCH_OUT)/bad.log); then \
			echo "meco-strict-bad: FAIL, the bench does not pass without +strict on $(ECO2_SRC)/rtl (see $(MECO_BENCH_OUT)/bad.log)"; exit 1; \
		elif [ $$early -gt 0 ] && grep -q "^BENCH FAIL" $(MECO_BENCH_OUT)/bad_strict.log \
			&& ! grep -q "^BENCH PASS" $(MECO_BENCH_OUT)/bad_strict.log \
			&& grep -q "inside tRAS .* of the table in force at the ACT" $(MECO_BENCH_OUT)/bad_strict.log; then \
			echo "refused, as it must be: +strict fails release 1.4's RTL on $$early early PREs, and it passes without +strict"; \
		else echo "meco-strict-bad: FAIL, +strict does not refuse $(ECO2_SRC)/rtl on the tRAS rule (see $(MECO_BENCH_OUT)/bad_strict.log)"; exit 1; fi

# REGISTERED FORM OF THE HOLD
# The timing tables unit alone at random against the rule's direct form in the bench. The
# bad case is release 1.4's unit, which has no hold and must differ.
meco_form_run = $(POPPY) $(1)/sched_pkg.sv $(1)/clock_gate.sv $(1)/sched_tables.sv $(wildcard $(1)/sim/ICG*.v) \
	tests/bench/sched_tras_form_tb.sv --top sched_tras_form_tb

meco-form: meco-src
	$(need_poppy)
	@mkdir -p $(MECO_BENCH_OUT)
	@$(call meco_form_run,$(MECO_SRC)/rtl) > $(MECO_BENCH_OUT)/form.log 2>&1; status=$$?; \
		grep -E "^form: [0-9]|^FORM" $(MECO_BENCH_OUT)/form.log; \
		if test $$status -eq 0 && test "$$(grep -c '^FORM' $(MECO_BENCH_OUT)/form.log)" -eq 1 && grep -q '^FORM PASS' $(MECO_BENCH_OUT)/form.log; then \
			echo "meco-form: the registered hold equals the direct form in every checked cycle of the random run"; \
		else echo "meco-form: FAIL, simulator exit $$status (see $(MECO_BENCH_OUT)/form.log)"; exit 1; fi

meco-form-bad: eco2-src
	$(need_poppy)
	@mkdir -p $(MECO_BENCH_OUT)
	@$(call meco_form_run,$(ECO2_SRC)/rtl) > $(MECO_BENCH_OUT)/form_bad.log 2>&1; status=$$?; \
		grep -E "^form: [0-9]|^FORM" $(MECO_BENCH_OUT)/form_bad.log; \
		if test $$status -eq 0 && grep -q '^FORM FAIL: [0-9]* cycles differ' $(MECO_BENCH_OUT)/form_bad.log \
			&& ! grep -q '^FORM PASS' $(MECO_BENCH_OUT)/form_bad.log; then \
			echo "refused, as it must be: release 1.4's timing tables differ from the direct form of the hold"; \
		else echo "meco-form-bad: FAIL, the bench does not refuse $(ECO2_SRC)/rtl (see $(MECO_BENCH_OUT)/form_bad.log)"; exit 1; fi
