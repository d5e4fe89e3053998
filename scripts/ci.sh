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

expect_failure() {
  ! "$@"
}

# FUNCTION
step function signoff run signoff/pampanga_rsc.toml -j 12 --only lock,design,bench,coverage,mutants,goals --out build/ci/function

# SYNTHESIS TO GLOBAL PLACEMENT
step synthesis make synth
step placement make place
step equivalence make eqcheck
step early make early

# FLOORPLAN AND SCAN TARGETS
step floorplan make floorplan_check
step floorplan_bad_input expect_failure make floorplan_check_bad

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
