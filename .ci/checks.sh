#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "build/ci/$name.log"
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

step function signoff_step build/ci/function_verdict.log make function
step place make place
step floorplan make check_floorplan
step floorplan_bad make check_floorplan_bad
step early signoff_step build/ci/early_verdict.log make early
step equivalence make equivalence
step model_test make model-test

# ECO: the patched bench beside the frozen one, its refusal of the frozen RTL, and the patched model
step eco_bench signoff_step build/ci/eco_bench_verdict.log make eco-bench
step eco_bench_frozen_rtl make eco-bench-frozen-rtl
step eco_model_test make eco-model-test

# 1,000 MHz grade: its function with the locked and the directed bench, placement, floorplan, early check and equivalence
step s1000_function signoff_step build/ci/s1000_function_verdict.log make s1000-function
step s1000_place make s1000-place
step s1000_floorplan make s1000-check-floorplan
step s1000_early signoff_step build/ci/s1000_early_verdict.log make s1000-early
step s1000_equivalence make s1000-equivalence

# Second ECO: both new RTLs with the locked, strict directed and lockstep benches, the
# strict benches passing on them and refusing the three released RTLs, and the patched model
step eco2_function signoff_step build/ci/eco2_function_verdict.log make eco2-function
step s1000_eco2_function signoff_step build/ci/s1000_eco2_function_verdict.log make s1000-eco2-function
step eco2_strict make eco2-strict
step eco2_strict_bad make eco2-strict-bad
step eco2_model_test make eco2-model-test

# Compact block: its placement from its own synthesis, the floorplan check with its chain
# lengths and pin edges, and the check's refusal of a die that is not 2:1
step compact_place make compact-place
step compact_floorplan make compact-check-floorplan
step compact_floorplan_bad make compact-check-floorplan-bad

# Metal-only ECO: the new RTL with the locked bench and its patch, the second ECO's strict
# benches and the tRAS hold bench with +strict, the hold bench's refusal of release 1.4's
# RTL, the form bench of the registered hold and its bad case, and the patched model
step meco_function signoff_step build/ci/meco_function_verdict.log make meco-function
step meco_strict make meco-strict
step meco_strict_bad make meco-strict-bad
step meco_form make meco-form
step meco_form_bad make meco-form-bad
step meco_model_test make meco-model-test

echo "$passed passed, $failed failed"
test "$failed" -eq 0
