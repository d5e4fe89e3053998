#!/bin/bash
# Runs every landing check in order and reports each; exits non-zero if any failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Steps that read no file another writes run side by side, each on its share of the cores. Their
# results are reported in order once all have ended.
together() {
  local spec name command
  local pids=()
  for spec in "$@"; do
    name=${spec%%=*}
    command=${spec#*=}
    ( start=$SECONDS; bash -c "$command" >"build/ci/$name.log" 2>&1; echo "$? $((SECONDS - start))" >"build/ci/$name.rc" ) &
    pids+=($!)
  done
  wait "${pids[@]}"
  for spec in "$@"; do
    name=${spec%%=*}
    local rc seconds
    read -r rc seconds <"build/ci/$name.rc" || { rc=1; seconds=0; }
    echo "== $name: ${spec#*=}"
    if [ "$rc" -eq 0 ]; then
      passed=$((passed + 1))
      echo "   PASS $name ($seconds s, beside others)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL $name ($seconds s, beside others), last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
  done
}

# RELEASE 2.2: SYNTHESIS TO THE CLOCK TREE
step lp_source make lp-source
step lp_synthesis make lp-synth
step lp_placement make lp-place
step lp_clock_tree make lp-cts

# FUNCTION
# The lock, design and bench items alone show the bench that binds 2.2 against the lock. The goals
# of 2.2 include its power on the workload, which only the whole sign-off on the final layout
# measures, so they are judged there; placement on the placed design still measures the outline.
step lp_function signoff run signoff/pampanga_rsc_90_lp.toml -j 12 --only lock,design,bench,coverage,mutants,placement \
  -D def=build/lp/flow/3_place.def --out build/ci/lp_function
step lp_equivalence make lp-equivalence
step lp_early make lp-early

# STRICT MODEL AND GATE MUTANTS
step lp_model make lp-model-check
step lp_model_bad_input make lp-model-check-bad
step lp_mutant_table_race make lp-mutant-table-race
step lp_mutant_gate_shut make lp-mutant-gate-shut
step lp_mutant_gate_open make lp-mutant-gate-open

# FLOORPLAN, PINS, SPARE CELLS AND CLOCKS
# The spare cells are placed once the clock trees stand.
step lp_floorplan make lp-floorplan-check
step lp_floorplan_bad_input make lp-placed-floorplan_check_bad
step lp_spares make SPARES_DEF=build/lp/flow/4_cts.def spares-check
step lp_spares_bad_input make SPARES_DEF=build/lp/flow/4_cts.def spares-check-bad
step lp_clock make lp-placed-check-clock CHECK_DATABASE=build/lp/flow/4_cts.odb

# OWN CHECKS ON THE PLACED NETLIST
for check in check-scan check-xprop check-utilization latency16; do
  step "lp_$check" make "lp-placed-$check"
  step "lp_${check}_bad_input" make "lp-placed-$check-bad"
done

# LOCK OF 2.2 AND THE EARLIER RELEASES
# The lock, design and bench checks of 2.2 alone, and the function checks of each earlier
# configuration on its patched copy; the layouts of 1.0, 1.1, 2.0 and 2.1 are rebuilt by their
# sign-off targets at each release.
step eco_source make eco-source
step grade_source make grade-source
step metal_source make metal-source
together \
  "lp_lock=signoff run signoff/pampanga_rsc_90_lp.toml -j 4 --only lock,design,bench --out build/ci/lp_lock" \
  "function_1_0=signoff run signoff/pampanga_rsc.toml -j 4 --only lock,design,bench --out build/ci/function" \
  "eco_function=signoff run signoff/pampanga_rsc_eco.toml -j 4 --only lock,design,bench --out build/ci/eco_function"
together \
  "grade_function=signoff run signoff/pampanga_rsc_90.toml -j 6 --only lock,design,bench --out build/ci/grade_function" \
  "metal_function=signoff run signoff/pampanga_rsc_90_eco.toml -j 6 --only lock,design,bench --out build/ci/metal_function"

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
