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

# RELEASE 3.1: SYNTHESIS TO THE CLOCK TREE
step gating_source make gating-source
step gating_synthesis make gating-synth
step gating_placement make gating-place
step gating_clock_tree make gating-cts

# FUNCTION
# The goals of 3.1 include its power on the workload, which only the whole sign-off on the final
# layout measures, so they are judged there; placement on the placed design measures the outline.
step gating_function signoff run signoff/pampanga_rsc_gated.toml -j 12 \
  --only lock,design,bench,coverage,mutants,placement -D def=build/gating/flow/3_place.def --out build/ci/gating_function
step gating_equivalence make gating-equivalence
step gating_early make gating-early

# GATES AGAINST 3.0
# Every unit proof side by side, then the bad copies of the FIFO and of the register port.
step gating_proofs make -j4 proof-gating
step gating_proofs_bad_input make -j3 proof-gating-ci-bad

# STRICT MODEL AND GATE MUTANTS OF 2.2, WHICH 3.0 AND 3.1 SHARE
step lp_source make lp-source
step lp_model make lp-model-check
step lp_model_bad_input make lp-model-check-bad
step lp_mutant_table_race make lp-mutant-table-race
step lp_mutant_gate_shut make lp-mutant-gate-shut
step lp_mutant_gate_open make lp-mutant-gate-open
step compact_source make compact-source
step proof_mutant_98 make proof-mutant-98
step proof_mutant_98_bad_input make proof-mutant-98-bad

# FLOORPLAN, PINS, UTILIZATION, SPARE CELLS, CLOCKS AND GATE ENABLES
# The spare cells are placed once the clock trees stand. The tree stage is held to its own budget
# for all three clocks, and every new gate's enable to its setup at ss.
step gating_floorplan make gating-floorplan-check
step gating_floorplan_bad_input make gating-floorplan-check-bad
step gating_utilization make gating-utilization-check
step gating_spares make SPARES_DEF=build/gating/flow/4_cts.def spares-check
step gating_spares_bad_input make SPARES_DEF=build/gating/flow/4_cts.def spares-check-bad
step gating_clock_budget make gating-clock-budget
step gating_enables make gating-enable-check
step gating_enables_bad_input make gating-enable-check-bad

# OWN CHECKS ON THE PLACED NETLIST
for check in check-scan check-xprop latency16; do
  step "gating_$check" make "gating-placed-$check"
  step "gating_${check}_bad_input" make "gating-placed-$check-bad"
done

# LOCK OF THE EARLIER RELEASES
# The lock, design and bench checks of each earlier configuration on its patched copy; the layouts
# of 1.0 to 3.0 are rebuilt by their sign-off targets at each release.
step eco_source make eco-source
step grade_source make grade-source
step metal_source make metal-source
together \
  "lp_lock=signoff run signoff/pampanga_rsc_90_lp.toml -j 4 --only lock,design,bench --out build/ci/lp_lock" \
  "function_1_0=signoff run signoff/pampanga_rsc.toml -j 4 --only lock,design,bench --out build/ci/function" \
  "eco_function=signoff run signoff/pampanga_rsc_eco.toml -j 4 --only lock,design,bench --out build/ci/eco_function"
together \
  "grade_function=signoff run signoff/pampanga_rsc_90.toml -j 4 --only lock,design,bench --out build/ci/grade_function" \
  "metal_function=signoff run signoff/pampanga_rsc_90_eco.toml -j 4 --only lock,design,bench --out build/ci/metal_function" \
  "compact_function=signoff run signoff/pampanga_rsc_compact.toml -j 4 --only lock,design,bench --out build/ci/compact_function"

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
