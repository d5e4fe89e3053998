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

# RELEASE 3.0: SYNTHESIS TO THE CLOCK TREE
step compact_source make compact-source
step compact_synthesis make compact-synth
step compact_placement make compact-place
step compact_clock_tree make compact-cts

# FUNCTION
# The goals of 3.0 include its power on the workload, which only the whole sign-off on the final
# layout measures, so they are judged there; placement on the placed design measures the outline.
step compact_function signoff run signoff/pampanga_rsc_compact.toml -j 12 \
  --only lock,design,bench,coverage,mutants,placement -D def=build/compact/flow/3_place.def --out build/ci/compact_function
step compact_equivalence make compact-equivalence
step compact_early make compact-early

# STRICT MODEL AND GATE MUTANTS OF 2.2, WHICH 3.0 SHARES
step lp_source make lp-source
step lp_model make lp-model-check
step lp_model_bad_input make lp-model-check-bad
step lp_mutant_table_race make lp-mutant-table-race
step lp_mutant_gate_shut make lp-mutant-gate-shut
step lp_mutant_gate_open make lp-mutant-gate-open
step proof_mutant_98 make proof-mutant-98
step proof_mutant_98_bad_input make proof-mutant-98-bad

# FLOORPLAN, PINS, UTILIZATION, SPARE CELLS AND CLOCKS
# The spare cells are placed once the clock trees stand. The tree stage is held to its own budget.
step compact_floorplan make compact-floorplan-check
step compact_floorplan_bad_input make compact-floorplan-check-bad
step compact_utilization make compact-utilization-check
step compact_utilization_bad_input make compact-utilization-check-bad
step compact_spares make SPARES_DEF=build/compact/flow/4_cts.def spares-check
step compact_spares_bad_input make SPARES_DEF=build/compact/flow/4_cts.def spares-check-bad
step compact_clock_budget make compact-clock-budget

# OWN CHECKS ON THE PLACED NETLIST
for check in check-scan check-xprop latency16; do
  step "compact_$check" make "compact-placed-$check"
  step "compact_${check}_bad_input" make "compact-placed-$check-bad"
done

# LOCK OF THE EARLIER RELEASES
# The lock, design and bench checks of each earlier configuration on its patched copy; the layouts
# of 1.0 to 2.2 are rebuilt by their sign-off targets at each release.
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
