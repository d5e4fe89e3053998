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

# SYNTHESIS TO PLACEMENT
step synthesis make synth
step placement make place

# FUNCTION AND GOALS
# The goals include the die outline, which the placement check measures on the placed design.
step function signoff run signoff/pampanga_rsc.toml -j 12 --only lock,design,bench,coverage,mutants,placement,goals \
  -D def=build/flow/3_place.def --out build/ci/function

step latency_16_lanes make latency16
step latency_16_lanes_bad_input make latency16-bad
step equivalence make equivalence
step early make early

# RELEASE 1.1
# The function checks of the ECO's configuration, on the copy that the patches of eco/ make.
step eco_source make eco-source
step eco_function signoff run signoff/pampanga_rsc_eco.toml -j 12 --only lock,design,bench --out build/ci/eco_function

# FLOORPLAN AND SCAN TARGETS
step floorplan make floorplan_check
step floorplan_bad_input make floorplan_check_bad

# OWN CHECKS ON THE PLACED NETLIST
placed="CHECK_NETLIST=build/flow/3_place.v CHECK_DEF=build/flow/3_place.def CHECK_FLOORPLAN_DEF=build/flow/2_1_floorplan.def"
step scan_shift make $placed check-scan
step scan_shift_bad_input make $placed check-scan-bad
step reset_unknowns make $placed check-xprop
step reset_unknowns_bad_input make $placed check-xprop-bad
step utilization make $placed check-utilization
step utilization_bad_input make $placed check-utilization-bad

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
