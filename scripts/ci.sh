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

# RELEASE 2.2: SYNTHESIS TO THE CLOCK TREE
step lp_source make lp-source
step lp_synthesis make lp-synth
step lp_placement make lp-place
step lp_clock_tree make lp-cts

# FUNCTION
# The lock, design and bench items alone show the bench that binds 2.2 against the lock. The goals
# of 2.2 include its power on the workload, which only the whole sign-off on the final layout
# measures, so they are judged there; placement on the placed design still measures the outline.
step lp_lock signoff run signoff/pampanga_rsc_90_lp.toml -j 12 --only lock,design,bench --out build/ci/lp_lock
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

# RELEASE 2.0
# The function checks of the grade's configuration; its layout is rebuilt by make grade-signoff at
# each release.
step grade_source make grade-source
step grade_function signoff run signoff/pampanga_rsc_90.toml -j 12 --only lock,design,bench --out build/ci/grade_function

# RELEASES 1.0 AND 1.1
# The function checks of each released configuration; their layouts are rebuilt by their sign-off
# targets at each release.
step function_1_0 signoff run signoff/pampanga_rsc.toml -j 12 --only lock,design,bench --out build/ci/function
step eco_source make eco-source
step eco_function signoff run signoff/pampanga_rsc_eco.toml -j 12 --only lock,design,bench --out build/ci/eco_function

# RELEASE 2.1
# The function checks of the REVISION patch on its copy; the metal-only change itself is laid out
# by make metal-signoff at the release, from the routed database of 2.0.
step metal_source make metal-source
step metal_function signoff run signoff/pampanga_rsc_90_eco.toml -j 12 --only lock,design,bench --out build/ci/metal_function

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
