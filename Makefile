SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/sched.toml
SIGNOFF_JOBS ?= 8

.PHONY: all bench eco-bench function early ci signoff
all: place

# SCAN CHAINS
# Lengths of the 16 chains, chain 0 first: as the frozen flow stitches them, with the
# ECO's 8 added registers linked in, and as the 1,000 MHz grade's flow stitches its own.
# The scan shift and floorplan checks hold each database to its own, since their test
# patterns differ.
FROZEN_CHAINS := 679,679,679,680,679,679,679,680,679,679,679,680,678,679,679,679
ECO_CHAINS := 680,680,679,680,679,679,679,680,680,679,679,680,683,679,679,679
S1000_CHAINS := 694,694,694,694,694,694,694,694,694,694,694,694,693,693,693,694
COMPACT_CHAINS := 702,702,702,702,702,702,702,702,702,702,702,702,701,701,701,702
ECO2_CHAINS := 693,693,693,693,693,693,693,693,693,693,693,693,692,692,692,693
S1000_ECO2_CHAINS := 694,694,694,694,694,694,694,694,694,694,694,694,693,693,693,694

include tools/flow.mk
include tools/checks.mk
include model/model.mk
include eco/eco.mk
include tools/eco.mk
include speed/speed.mk
include tools/speed.mk
include eco2/eco2.mk
include tools/eco2.mk
include eco2/layout.mk
include compact/compact.mk
include meco/meco.mk
include tools/meco_bench.mk
include tools/meco.mk
include tools/swap_bench.mk
include tests/formal/formal.mk

# FUNCTION
# Testbench runs, coverage and mutants on the RTL, as sign-off runs them.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# The ECO's bench runs on the patched copies of the RTL and bench.
eco-bench: eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# EARLY CONSTRAINT CHECK
early: build/flow/place.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# The levels that CI doesn't place are checked on the synthesized netlist of their patched
# RTL, so no tap is judged there.
.PHONY: eco-early eco2-early s1000-eco2-early meco-early

eco-early: eco-synth
	signoff run $(SIGNOFF_ECO_CONFIG) --early $(ECO_OUT)/synth/sched.v --out build/signoff/eco_early -j $(SIGNOFF_JOBS)

eco2-early: eco2-synth
	signoff run $(SIGNOFF_ECO2_CONFIG) --early $(ECO2_OUT)/flow/synth/sched.v --out build/signoff/eco2_early -j $(SIGNOFF_JOBS)

s1000-eco2-early: s1000-eco2-synth
	signoff run $(SIGNOFF_1000_ECO2_CONFIG) --early $(S1000_ECO2_OUT)/flow/synth/sched.v --out build/signoff/s1000_eco2_early -j $(SIGNOFF_JOBS)

meco-early: meco-synth
	signoff run $(SIGNOFF_MECO_CONFIG) --early $(MECO_OUT)/synth/sched.v --out build/signoff/meco_early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks.sh

# SIGN-OFF
# Rebuilds the frozen layout, the ECO on it, the 1,000 MHz grade, the second ECO's two
# layouts, the compact block and the metal-only ECO on it, with the hand-off views of
# each, runs the whole sign-off of each, then the project's own checks on each final
# netlist, and compares the frozen and ECO layouts with release 1.1. Every step runs, and
# the target fails if any of them did.
SIGNOFF_ECO_CONFIG := signoff/sched_eco.toml
OWN_CHECKS = clock_report clock_report_bad check_floorplan check_floorplan_bad \
	scan_shift scan_shift_bad xprop xprop_bad slvt_share slvt_share_bad views_sdc_check views_sdc_check_bad \
	layout_digest_bad
ECO_OWN_CHECKS = eco_clock_report eco_check_floorplan eco_check_floorplan_bad scan_shift eco_scan_shift_bad \
	xprop slvt_share eco_views_sdc_check
ECO_CHECK_VARS = CHECKS_OUT=build/eco/checks SCAN_NETLIST=build/eco/final/sched.v SCAN_LENGTHS=$(ECO_CHAINS) \
	SLVT_DESIGN=build/eco/final/sched.v \
	XPROP_RTL_DIR=build/eco/src/rtl XPROP_NETLIST=build/eco/final/sched.v

SIGNOFF_ECO2_CONFIG := signoff/sched_eco2.toml
SIGNOFF_1000_ECO2_CONFIG := signoff/sched_1000_eco2.toml
SIGNOFF_MECO_CONFIG := signoff/sched_compact_meco.toml
# The metal-only ECO's own checks beside the compact block's: the tRAS hold bench and its
# refusal of release 1.4's RTL, the form bench and its bad case, the mask compare and its
# bad case, the mapping's refusal of a rebuilt cone with one gate changed, and the compact
# floorplan's 2:1 bad case on the same outline.
MECO_LEVEL_CHECKS = meco-strict meco-strict-bad meco-form meco-form-bad meco-model-test meco-masks meco-masks-bad meco-map-bad \
	compact-check-floorplan-bad
ECO2_LEVEL_CHECKS = eco2-strict eco2-strict-bad swap-bench swap-bench-bad

signoff: final views s1000-final s1000-views eco2 s1000-eco2 eco2-views s1000-eco2-views compact-final compact-views meco meco-views
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/sched -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sched.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check SCAN_NETLIST=build/flow/final/sched.v SLVT_DESIGN=build/flow/final/sched.v \
			> build/signoff/$$check.log 2>&1 && echo "PASS  $$check" || { echo "FAIL  $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_ECO_CONFIG) --out build/signoff/sched_eco -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sched_eco.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) \
			> build/signoff/eco_$$check.log 2>&1 && echo "PASS  eco $$check" || { echo "FAIL  eco $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_1000_CONFIG) --out build/signoff/sched_1000 -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sched_1000.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(S1000_OWN_CHECKS); do \
		$(MAKE) --no-print-directory s1000-$$check > build/signoff/s1000_$$check.log 2>&1 \
			&& echo "PASS  s1000 $$check" || { echo "FAIL  s1000 $$check"; status=1; }; \
	done; \
	for level in eco2:$(SIGNOFF_ECO2_CONFIG) s1000-eco2:$(SIGNOFF_1000_ECO2_CONFIG); do \
		name=$${level%%:*}; config=$${level#*:}; log=$$(basename $$config .toml); \
		signoff run $$config --out build/signoff/$$log -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/$$log.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
		for check in $(ECO2_OWN_CHECKS); do \
			$(MAKE) --no-print-directory $$name-check-$$check > build/signoff/$$name-$$check.log 2>&1 \
				&& echo "PASS  $$name $$check" || { echo "FAIL  $$name $$check"; status=1; }; \
		done; \
	done; \
	for check in $(ECO2_LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 \
			&& echo "PASS  $$check" || { echo "FAIL  $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_COMPACT_CONFIG) --out build/signoff/sched_compact -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sched_compact.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(COMPACT_OWN_CHECKS) check-floorplan-bad; do \
		$(MAKE) --no-print-directory compact-$$check > build/signoff/compact_$$check.log 2>&1 \
			&& echo "PASS  compact $$check" || { echo "FAIL  compact $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_MECO_CONFIG) --out build/signoff/sched_compact_meco -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sched_compact_meco.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for check in $(addprefix meco-check-,$(MECO_OWN_CHECKS)) $(MECO_LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 \
			&& echo "PASS  $$check" || { echo "FAIL  $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory layout_digest || status=1; \
	exit $$status

# LAYOUT DIGESTS
# SHA-256 of each design's DEF, and of its GDS with the write times zeroed. The frozen
# and ECO layouts must equal release 1.1's, since nothing that came later changes what
# their builds read. The others are printed: the grade's layout of release 1.2 and the
# second ECO's, the compact block's and the metal-only ECO's of releases 1.3 to 1.5 are
# superseded by those laid out with the burst fix.
RELEASE_DIGESTS = runs/release-1.1.sha256
RELEASED = runs/release-1.1.sha256
LAYOUTS = build/flow/final/sched.def build/flow/final/sched.gds build/eco/final/sched.def build/eco/final/sched.gds \
	$(S1000_OUT)/flow/final/sched.def $(S1000_OUT)/flow/final/sched.gds \
	$(ECO2_FINAL)/sched.def $(ECO2_FINAL)/sched.gds $(S1000_ECO2_FINAL)/sched.def $(S1000_ECO2_FINAL)/sched.gds \
	$(COMPACT_FINAL)/sched.def $(COMPACT_FINAL)/sched.gds $(MECO_OUT)/final/sched.def $(MECO_OUT)/final/sched.gds
DIGEST_BAD = build/checks/layout_digest_bad

.PHONY: layout_digest layout_digest_bad
layout_digest:
	@mkdir -p build/signoff
	cat $(RELEASED) > build/signoff/released.sha256
	python3 scripts/layout_digest.py --against build/signoff/released.sha256 $(LAYOUTS) > build/signoff/layout_digest.txt; \
		status=$$?; cat build/signoff/layout_digest.txt; exit $$status

# A copy of the frozen GDS with other write times must give the same digest, one cut
# short must be refused, and a frozen DEF with one placement moved must fail the
# release comparison.
layout_digest_bad: build/flow/final/sched.gds build/flow/final/sched.def
	rm -rf $(DIGEST_BAD) && mkdir -p $(DIGEST_BAD)
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[10:14] = bytes([7, 200, 0, 1]); \
		open(sys.argv[2], 'wb').write(data)" build/flow/final/sched.gds $(DIGEST_BAD)/retimed.gds
	head -c 1000000 build/flow/final/sched.gds > $(DIGEST_BAD)/cut.gds
	python3 scripts/layout_digest.py build/flow/final/sched.gds $(DIGEST_BAD)/retimed.gds > $(DIGEST_BAD)/digests.txt
	@cmp -s build/flow/final/sched.gds $(DIGEST_BAD)/retimed.gds && { echo "the retimed copy is unchanged"; exit 1; } || true
	@test $$(cut -d' ' -f1 $(DIGEST_BAD)/digests.txt | sort -u | wc -l) -eq 1 \
		|| { echo "layout_digest gives the retimed copy another digest"; exit 1; }
	@if python3 scripts/layout_digest.py $(DIGEST_BAD)/cut.gds > $(DIGEST_BAD)/cut.log 2>&1; then \
		echo "layout_digest did not refuse $(DIGEST_BAD)/cut.gds"; exit 1; \
	else cat $(DIGEST_BAD)/cut.log; echo "layout_digest refuses the GDS cut short, as it must"; fi
	sed -E '0,/ \+ PLACED \( ([0-9]+) /s// + PLACED ( 1\1 /' build/flow/final/sched.def > $(DIGEST_BAD)/moved.def
	@cmp -s build/flow/final/sched.def $(DIGEST_BAD)/moved.def && { echo "the moved copy is unchanged"; exit 1; } || true
	grep "build/flow/final/sched.def" $(RELEASE_DIGESTS) | sed 's|build/flow/final/sched.def|$(DIGEST_BAD)/moved.def|' \
		> $(DIGEST_BAD)/release.sha256
	@if python3 scripts/layout_digest.py --against $(DIGEST_BAD)/release.sha256 $(DIGEST_BAD)/moved.def > $(DIGEST_BAD)/moved.log 2>&1; then \
		echo "layout_digest did not refuse $(DIGEST_BAD)/moved.def"; exit 1; \
	elif grep -q "^FAIL .*moved.def has" $(DIGEST_BAD)/moved.log; then \
		grep "^FAIL" $(DIGEST_BAD)/moved.log; echo "layout_digest refuses the frozen DEF with a moved cell, as it must"; \
	else cat $(DIGEST_BAD)/moved.log; echo "layout_digest failed on $(DIGEST_BAD)/moved.def for another reason"; exit 1; fi
