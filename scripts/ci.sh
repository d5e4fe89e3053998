#!/bin/bash
# Runs every landing check and reports each; exits non-zero if any failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
rm -f "$results"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >>"$results"
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >>"$results"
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
      echo "PASS $name" >>"$results"
      echo "   PASS $name ($seconds s, beside others)"
    else
      echo "FAIL $name" >>"$results"
      echo "   FAIL $name ($seconds s, beside others), last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
  done
}

# RELEASE 4.0: SYNTHESIS TO THE CLOCK TREE
# The function items of 4.0's sign-off read the sources and the synthesized netlist, so they run
# from synthesis on beside the layout steps and report once these have ended.
speed_flow() {
  step speed_source make speed-source
  step speed_synthesis make speed-synth

  # FUNCTION
  # The goals of 4.0 include its power on the workload, which only the whole sign-off on the final
  # layout measures, so they are judged there; placement on the placed design measures the outline.
  step speed_function signoff run signoff/pampanga_rsc_100.toml -j 8 \
    --only lock,design,bench,coverage,mutants --out build/ci/speed_function >build/ci/speed_function.out 2>&1 &
  local function_pid=$!
  step speed_placement make speed-place
  step speed_clock_tree make speed-cts
  step speed_outline signoff run signoff/pampanga_rsc_100.toml -j 4 \
    --only placement -D def=build/speed/flow/3_place.def --out build/ci/speed_outline
  step speed_equivalence make speed-equivalence
  step speed_early make speed-early

  # GATES ON 4.0'S OWN SOURCES AND UNITS AGAINST 3.1
  # Every unit proof side by side, then two of the narrowed copies, then each unit that differs from
  # 3.1; the bad copies of the patch proofs run in speed-signoff.
  step speed_gate_proofs make -j4 proof-speed-gating
  step speed_gate_proofs_bad_input make -j2 proof-speed-gating-ci-bad
  step speed_patch_proofs make -j4 proof-speed-patches

  # THE MEND'S TESTS
  # At 14 and 16 lanes, and on the sources without the mend, where each case must fail.
  step speed_mend_bench make speed-mend-bench
  step speed_mend_bad_input make speed-mend-bad

  # FLOORPLAN, PINS, UTILIZATION, SPARE CELLS, CLOCKS AND GATE ENABLES
  # The spare cells are placed once the clock trees stand. The tree stage is held to 4.0's budget for
  # all three clocks, and every register gate's enable to its setup at ss.
  step speed_floorplan make speed-floorplan-check
  step speed_floorplan_bad_input make speed-floorplan-check-bad
  step speed_utilization make speed-utilization-check
  step speed_spares make SPARES_DEF=build/speed/flow/4_cts.def spares-check
  step speed_spares_bad_input make SPARES_DEF=build/speed/flow/4_cts.def spares-check-bad
  step speed_clock_budget make speed-clock-budget
  step speed_enables make speed-enable-check
  step speed_enables_bad_input make speed-enable-check-bad

  # OWN CHECKS ON THE PLACED NETLIST
  for check in check-scan check-xprop latency16; do
    step "speed_$check" make "speed-placed-$check"
    step "speed_${check}_bad_input" make "speed-placed-$check-bad"
  done

  wait "$function_pid"
  cat build/ci/speed_function.out
}

# EARLIER RELEASES
# The lock, design and bench checks of each earlier configuration on its patched copy, the strict
# SRAM model and gate mutants of 2.2, mutant 98's proof and 3.1's gate proofs against 3.0; the
# layouts of 1.0 to 3.1 are rebuilt by their sign-off targets at each release.
earlier_function() {
  step eco_source make eco-source
  step grade_source make grade-source
  step metal_source make metal-source
  step lp_source make lp-source
  step compact_source make compact-source
  step gating_source make gating-source
  together \
    "function_1_0=signoff run signoff/pampanga_rsc.toml -j 3 --only lock,design,bench --out build/ci/function" \
    "eco_function=signoff run signoff/pampanga_rsc_eco.toml -j 3 --only lock,design,bench --out build/ci/eco_function" \
    "grade_function=signoff run signoff/pampanga_rsc_90.toml -j 3 --only lock,design,bench --out build/ci/grade_function"
  together \
    "metal_function=signoff run signoff/pampanga_rsc_90_eco.toml -j 3 --only lock,design,bench --out build/ci/metal_function" \
    "lp_lock=signoff run signoff/pampanga_rsc_90_lp.toml -j 3 --only lock,design,bench --out build/ci/lp_lock" \
    "compact_function=signoff run signoff/pampanga_rsc_compact.toml -j 3 --only lock,design,bench --out build/ci/compact_function"
  together \
    "gating_function=signoff run signoff/pampanga_rsc_gated.toml -j 3 --only lock,design,bench --out build/ci/gating_function" \
    "gating_proofs=make -j3 proof-gating && make -j3 proof-gating-ci-bad && make proof-mutant-20 && make proof-mutant-20-bad" \
    "lp_models=make lp-model-check && make lp-model-check-bad && make lp-mutant-table-race lp-mutant-gate-shut lp-mutant-gate-open && make proof-mutant-98 && make proof-mutant-98-bad"
}

# Release 4.0's flow reads none of the earlier releases' files, so the two run side by side and
# print their steps in turn once both have ended.
start=$SECONDS
speed_flow >build/ci/speed_flow.out 2>&1 &
speed_pid=$!
earlier_function >build/ci/earlier_function.out 2>&1 &
earlier_pid=$!
wait "$speed_pid" "$earlier_pid"
cat build/ci/speed_flow.out build/ci/earlier_function.out

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
