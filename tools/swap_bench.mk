# BURSTS ACROSS TABLE SWAPS
# The swap bench on the four levels that carry the fix, each of which must print exactly one
# BENCH PASS. The grade has no second ECO, so its pm_idle is judged by the end of the data.
# The bad case runs it on the frozen RTL, the ECO's and the grade's without the fix (the
# grade's again by the end of the data), which keep the faults, and each of those runs must
# fail cases 1, 2 and 3 on their own lines. Case 4, a reset during a hold, passes there too.
SWAP_BENCH_OUT = build/bursts_bench
SWAP_BENCH_LINES = ^case [0-9]|^BENCH

# $(1) log name, $(2) RTL folder, $(3) clock period in ns, $(4) other plusargs
swap_bench_run = $(POPPY) $(call xprop_sources,$(2)) tests/bench/sched_swap_bursts_tb.sv --top sched_swap_bursts_tb \
	$(4) +period_ns=$(3) > $(SWAP_BENCH_OUT)/$(1).log 2>&1; echo $$? > $(SWAP_BENCH_OUT)/$(1).exit;

.PHONY: swap-bench swap-bench-bad

swap-bench: eco2-src s1000-eco2-src meco-src s1000-src
	$(need_poppy)
	@rm -rf $(SWAP_BENCH_OUT)/pass && mkdir -p $(SWAP_BENCH_OUT)/pass
	@$(call swap_bench_run,pass/eco2,$(ECO2_SRC)/rtl,1.25) \
		$(call swap_bench_run,pass/s1000_eco2,$(S1000_ECO2_SRC)/rtl,1.0) \
		$(call swap_bench_run,pass/meco,$(MECO_SRC)/rtl,1.25) \
		$(call swap_bench_run,pass/s1000,$(S1000_SRC)/rtl,1.0,+idle_rule=data) \
		failed=0; \
		for name in eco2 s1000_eco2 meco s1000; do \
			log=$(SWAP_BENCH_OUT)/pass/$$name.log; status=$$(cat $(SWAP_BENCH_OUT)/pass/$$name.exit); \
			echo "$$name:"; grep -E "$(SWAP_BENCH_LINES)" $$log; \
			if test "$$status" = 0 && test "$$(grep -c '^BENCH' $$log)" -eq 1 && grep -q '^BENCH PASS' $$log; then \
				echo "swap-bench: $$name passes"; \
			else echo "swap-bench: FAIL on $$name, simulator exit $$status (see $$log)"; failed=1; fi; \
		done; \
		test $$failed -eq 0 || exit 1; \
		echo "swap-bench: the swap bench passes on $(ECO2_SRC)/rtl, $(S1000_ECO2_SRC)/rtl, $(MECO_SRC)/rtl and $(S1000_SRC)/rtl"

# A case that stopped on the watchdog or a time-out is not taken as a refusal of its fault.
swap-bench-bad: eco-src s1000-src
	$(need_poppy)
	@rm -rf $(SWAP_BENCH_OUT)/bad && mkdir -p $(SWAP_BENCH_OUT)/bad
	@$(call swap_bench_run,bad/frozen,rtl,1.25) \
		$(call swap_bench_run,bad/eco,$(ECO_SRC)/rtl,1.25) \
		$(call swap_bench_run,bad/s1000,$(S1000_BASE)/rtl,1.0,+idle_rule=data) \
		failed=0; \
		for name in frozen eco s1000; do \
			log=$(SWAP_BENCH_OUT)/bad/$$name.log; status=$$(cat $(SWAP_BENCH_OUT)/bad/$$name.exit); \
			echo "$$name:"; grep -E "$(SWAP_BENCH_LINES)" $$log; \
			refused=""; \
			for number in 1 2 3; do \
				if grep -E "^case $$number: " $$log | grep -v "stopped in cycle" | grep -q " FAIL$$"; then \
					refused="$$refused $$number"; fi; \
			done; \
			if test "$$status" != 0 && test "$$refused" = " 1 2 3" && grep -q '^BENCH FAIL' $$log \
				&& ! grep -q '^BENCH PASS' $$log; then \
				echo "refused, as it must be: $$name fails cases 1, 2 and 3"; \
			else echo "swap-bench-bad: FAIL, $$name is not refused on every case (failed:$$refused, simulator exit $$status, see $$log)"; \
				failed=1; fi; \
		done; \
		test $$failed -eq 0 || exit 1; \
		echo "swap-bench-bad: the swap bench refuses rtl, $(ECO_SRC)/rtl and $(S1000_BASE)/rtl on all three faults"
