# DIRECTED BENCH, STRICT
# The directed bench with +strict fails where a held table write leaves the decoder
# before the notices of the reads ahead are sent. It fails on the ECO's function and
# the grade's alike, and is kept as a listed miss.
S1000_MODE_WRITE = $(S1000_OUT)/checks/mode_write_strict

s1000-mode-write-strict: s1000-src
	$(need_poppy)
	@mkdir -p $(S1000_MODE_WRITE)
	@$(POPPY) $(call xprop_sources,$(S1000_SRC)/rtl) tests/bench/sched_mode_write_tb.sv --top sched_mode_write_tb +lead=1 +strict \
		> $(S1000_MODE_WRITE)/lead1.log 2>&1; status=$$?; grep -E "^BENCH|held write|notices" $(S1000_MODE_WRITE)/lead1.log; exit $$status

.PHONY: s1000-mode-write-strict
