#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# Three lanes run side by side after the shared steps. Each sign-off run takes 5 jobs,
# so that the lanes fill the machine's 15 cores.
export SIGNOFF_JOBS=5

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
  fi
}

# A step that fails on a miss listed in signoff/pending counts as a listed miss, not as a
# failure, only when .ci/listed_miss.py finds in its log exactly the lines that
# .ci/listed_misses gives for it. If it passes, or prints any other finding, it fails.
listed_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  if python3 .ci/listed_miss.py .ci/listed_misses signoff/pending "$name" "$status" "build/ci/$name.log" \
      > "build/ci/$name.judged" 2>&1; then
    echo "MISS $name ($((SECONDS - start)) s, listed in signoff/pending)" | tee -a "$results"
  else
    cat "build/ci/$name.judged" >> "build/ci/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
  fi
}

# The sign-off command prints its verdict last. PARTIAL is the best verdict with --only or --early.
signoff_step() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  test "$status" -eq 0 && grep -q "^SIGNOFF PARTIAL" "$log"
}

# SHARED STEPS
# The frozen placement, which the other placements read for their pins, and every
# level's patched sources, so that no two lanes build the same file; and the bad cases of
# the judge of listed misses.
step place make place
step sources make eco-src s1000-src eco2-src s1000-eco2-src meco-src compact-src
step listed_miss_bad bash .ci/listed_miss_bad.sh

# LAYOUTS
# For each placed level: placement, floorplan check, supply check, early constraint check
# and equivalence of the placed netlist; the floorplan check's and the supply check's bad
# cases on the frozen design, and the 2:1 bad case on the compact block.
layout_lane() {
  step floorplan make check_floorplan
  step floorplan_bad make check_floorplan_bad
  step power make check_power
  step power_bad make check_power_bad
  step early signoff_step build/ci/early_verdict.log make early
  step equivalence make equivalence

  step s1000_place make s1000-place
  listed_step s1000_floorplan make s1000-check-floorplan
  step s1000_power make s1000-check-power
  step s1000_early signoff_step build/ci/s1000_early_verdict.log make s1000-early
  step s1000_equivalence make s1000-equivalence

  step compact_place make compact-place
  step compact_floorplan make compact-check-floorplan
  step compact_floorplan_bad make compact-check-floorplan-bad
  step compact_power make compact-check-power
  step compact_early signoff_step build/ci/compact_early_verdict.log make compact-early
  step compact_equivalence make compact-equivalence
}

# FUNCTION
# The frozen function; the ECO's bench beside the frozen one, its refusal of the frozen
# RTL and the patched model; the second ECO's new RTLs with the locked, strict directed
# and lockstep benches, the strict benches passing on them and refusing the three
# released RTLs, the swap bench passing on the RTLs with the burst fix and refusing the
# frozen and ECO RTLs and the grade's without it, the proof that mutants 15 and 16 are
# equivalent and its bad cases, and the patched model; the metal-only ECO's RTL with the
# locked bench and its patch, the second ECO's strict benches and the tRAS hold bench with +strict,
# the hold bench's refusal of release 1.4's RTL, the form bench of the registered hold
# and its bad case, and the patched model.
function_lane() {
  step function signoff_step build/ci/function_verdict.log make function
  step eco_bench signoff_step build/ci/eco_bench_verdict.log make eco-bench
  step eco_bench_frozen_rtl make eco-bench-frozen-rtl
  step eco_model_test make eco-model-test

  step eco2_function signoff_step build/ci/eco2_function_verdict.log make eco2-function
  step s1000_eco2_function signoff_step build/ci/s1000_eco2_function_verdict.log make s1000-eco2-function
  step eco2_strict make eco2-strict
  step eco2_strict_bad make eco2-strict-bad
  step swap_bench make swap-bench
  step swap_bench_bad make swap-bench-bad
  step hold_start_proof make hold-start-proof
  step hold_start_proof_bad make hold-start-proof-bad
  step eco2_model_test make eco2-model-test

  step meco_function signoff_step build/ci/meco_function_verdict.log make meco-function
  step meco_strict make meco-strict
  step meco_strict_bad make meco-strict-bad
  step meco_form make meco-form
  step meco_form_bad make meco-form-bad
  step meco_model_test make meco-model-test
}

# GRADE FUNCTION AND NETLIST EARLY CHECKS
# The 1,000 MHz grade's function with the locked and the directed bench, the model's
# tests, and the early constraint check of each level that CI doesn't place, on the
# synthesized netlist of its patched RTL.
netlist_lane() {
  step s1000_function signoff_step build/ci/s1000_function_verdict.log make s1000-function
  step model_test make model-test

  step eco_early signoff_step build/ci/eco_early_verdict.log make eco-early
  step eco2_early signoff_step build/ci/eco2_early_verdict.log make eco2-early
  step s1000_eco2_early signoff_step build/ci/s1000_eco2_early_verdict.log make s1000-eco2-early
  step meco_early signoff_step build/ci/meco_early_verdict.log make meco-early
}

layout_lane &
function_lane &
netlist_lane &
wait

# FAILED STEPS
for name in $(awk '$1 == "FAIL" {print $2}' "$results"); do
  echo "--- $name"
  tail -25 "build/ci/$name.log"
done

passed=$(grep -c "^PASS" "$results")
missed=$(grep -c "^MISS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "$passed passed, $missed listed misses, $failed failed"
test "$failed" -eq 0
