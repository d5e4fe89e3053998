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

# RELEASE 2.0: SYNTHESIS TO PLACEMENT
step grade_source make grade-source
step grade_synthesis make grade-synth
step grade_placement make grade-place
step grade_clock_tree make grade-cts

# FUNCTION AND GOALS
# The goals include the die outline, which the placement check measures on the placed design.
step grade_function signoff run signoff/pampanga_rsc_90.toml -j 12 --only lock,design,bench,coverage,mutants,placement,goals \
  -D def=build/grade/flow/3_place.def --out build/ci/grade_function
step grade_equivalence make grade-equivalence
step grade_early make grade-early

# FLOORPLAN, PINS AND SPARE CELLS
# The spare cells are placed once the clock trees stand.
step grade_floorplan make grade-floorplan-check
step grade_floorplan_bad_input make grade-placed-floorplan_check_bad
step grade_spares make SPARES_DEF=build/grade/flow/4_cts.def spares-check
step grade_spares_bad_input make SPARES_DEF=build/grade/flow/4_cts.def spares-check-bad

# OWN CHECKS ON THE PLACED NETLIST
for check in check-scan check-xprop check-utilization latency16; do
  step "grade_$check" make "grade-placed-$check"
  step "grade_${check}_bad_input" make "grade-placed-$check-bad"
done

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
