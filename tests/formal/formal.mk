# FORMAL PROOFS

# HOLD_START MUTANT
# The proof's file list names build/formal/hold_start relative to its own folder, so the
# work folder is fixed here and each level's sources are linked into it.
HOLD_START_DIR = tests/formal/hold_start
HOLD_START_OUT = build/formal/hold_start
HOLD_START_WORK = ../../../$(HOLD_START_OUT)
HOLD_START_TIMEOUT = 900
HOLD_START_PROOFS = fence_eco2 fence_s1000 channel_eco2 channel_s1000 picker_eco2 picker_s1000
HOLD_START_BAD = bad_rd_hold_eco2 bad_rd_hold_s1000 bad_reset_eco2 bad_reset_s1000

.PHONY: hold-start-mutants hold-start-proof hold-start-proof-bad

hold-start-mutants: eco2-src s1000-src
	mkdir -p $(HOLD_START_OUT)/eco2 $(HOLD_START_OUT)/s1000
	ln -sfn $(abspath $(ECO2_SRC)/rtl) $(HOLD_START_OUT)/eco2/rtl
	ln -sfn $(abspath $(S1000_SRC)/rtl) $(HOLD_START_OUT)/s1000/rtl
	for level in eco2 s1000; do \
		python3 $(HOLD_START_DIR)/mutate_picker.py $(HOLD_START_OUT)/$$level/rtl/sched_picker.sv \
			$(HOLD_START_OUT)/$$level/sched_picker_mutant.sv || exit 1; \
		python3 $(HOLD_START_DIR)/mutate_picker.py --rd-hold $(HOLD_START_OUT)/$$level/rtl/sched_picker.sv \
			$(HOLD_START_OUT)/$$level/sched_picker_rd_hold.sv || exit 1; \
	done

# Each task runs in a fresh folder, so a crash or a time-out leaves no status to pass on.
define hold_start_run
(cd $(HOLD_START_DIR) && timeout $(HOLD_START_TIMEOUT) sby -f -d $(HOLD_START_WORK)/$(1) hold_start.sby $(1) > /dev/null); \
	status=$$(cut -d' ' -f1 $(HOLD_START_OUT)/$(1)/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(HOLD_START_OUT)/$(1)/logfile.txt 2>/dev/null); \
	echo "$${status:-ERROR} $(1) ($${seconds:-?} s)"
endef

hold-start-proof: hold-start-mutants
	@for task in $(HOLD_START_PROOFS); do \
		$(call hold_start_run,$$task); \
		test "$$status" = PASS || exit 1; \
	done

# The bad proofs must end in a counterexample at the pins, and an undecided proof is no pass.
hold-start-proof-bad: hold-start-mutants
	@for task in $(HOLD_START_BAD); do \
		$(call hold_start_run,$$task); \
		test "$$status" = FAIL || exit 1; \
		test -s $(HOLD_START_OUT)/$$task/engine_0/trace.vcd || exit 1; \
		grep -h 'failed assertion hold_start_miter.outputs_equal' $(HOLD_START_OUT)/$$task/logfile.txt || exit 1; \
	done
