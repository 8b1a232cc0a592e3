#!/usr/bin/env bash
# What CI runs on every landing. The top's bench, the other function checks,
# the partition's flow and the top's synthesis run side by side; each step's
# log is in build/ci/. The partition goes through detailed
# placement, because the utilization target holds after placement repair.
# The top's scan shift and the routed floorplan check need databases that CI
# does not build, so they run outside it (make own-checks).
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "build/ci/$name.result"
    echo "ok     $name ($((SECONDS - start)) s)"
  else
    echo "fail $name $((SECONDS - start))" > "build/ci/$name.result"
    echo "FAILED $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# must_fail NAME TEXT... COMMAND: the command fails and prints every TEXT
must_fail() {
  local name=$1
  local texts=$2
  shift 2
  if "$@" > "build/ci/$name.out" 2>&1; then
    echo "the check passed a bad input"
    return 1
  fi
  local text
  while IFS= read -r text; do
    grep -qF -- "$text" "build/ci/$name.out" || { echo "missing: $text"; return 1; }
  done <<< "$texts"
  cat "build/ci/$name.out"
}

# The partition's flow to placement, then the checks on its placed netlist,
# side by side once that netlist is written
matcher_steps() {
  step flow_matcher make place LEVEL=pcdm_matcher
  step netlist_matcher scripts/own_netlist.sh pcdm_matcher place
  step early_matcher signoff run signoff/pcdm_matcher.toml --early build/pcdm_matcher/3_place.odb \
    --out build/ci/signoff_early_matcher &
  step scan_matcher make check-scan LEVEL=pcdm_matcher &
  step scan_fault make check-scan-fault LEVEL=pcdm_matcher &
  step floorplan_matcher make check-floorplan LEVEL=pcdm_matcher CHECK_ODB=build/pcdm_matcher/3_place.odb
  step floorplan_fault must_fail floorplan_fault_check \
    $'MISS u_queue.u_ring.u_ram is R0, expected MY\nMISS port q_valid is on the south edge' \
    make check-floorplan-fault LEVEL=pcdm_matcher CHECK_ODB=build/pcdm_matcher/3_place.odb
  step cells make check-cells LEVEL=pcdm_matcher
  step cells_fault make check-cells-fault
  wait
}

top_steps() {
  step synth_top make synth LEVEL=pcdm_top
  step early_top signoff run signoff/pcdm_top.toml --early build/pcdm_top/1_synth.v --out build/ci/signoff_early_top
}

# The top's bench with coverage and mutants is the longest function step, so
# it runs beside the others
function_steps() {
  step model python3 -m pytest -q tests/model
  step signoff_matcher signoff run signoff/pcdm_matcher.toml --only lock,design,coverage --out build/ci/signoff_matcher
  step four_state_top make check-four-state LEVEL=pcdm_top
  step four_state_matcher make check-four-state LEVEL=pcdm_matcher
  step four_state_fault make check-four-state-fault
  step reserve make check-reserve
  step reserve_fault make check-reserve-fault
  step latency make check-latency
  step latency_fault make check-latency-fault
  step block_latency make check-block-latency
  step block_latency_fault make check-block-latency-fault
}

# Release 1.2's patched sources: the single_block and reset_in_access runs
# pass on the patched RTL and find their faults on 1.0's, and the ECO
# configuration's bench runs
eco_steps() {
  step eco_sources make build/eco_1_2/src/stamp LEVEL=pcdm_top
  step eco_single_block make eco-bench-single-block LEVEL=pcdm_top
  step eco_single_block_released make eco-bench-single-block-released LEVEL=pcdm_top
  step eco_reset_in_access make eco-bench-reset-in-access LEVEL=pcdm_top
  step eco_reset_in_access_released make eco-bench-reset-in-access-released LEVEL=pcdm_top
  # The ECO configuration includes slack goals that the build reads from
  # the start database; CI has no start, so they come from a test report
  # (the goals are not judged by the groups run here)
  step eco_start_goals python3 eco/inuse_start_goals.py tests/cases/eco_start_report.json build/ci/start_goals.toml
  step eco_start_goals_fault must_fail eco_start_goals_fault_check "START GOALS FAIL" \
    python3 eco/inuse_start_goals.py tests/cases/eco_start_report_no_hold.json build/ci/start_goals_fault.toml
  step signoff_eco signoff run signoff/pcdm_top_eco_1_2.toml --only lock,design,bench -j 4 --out build/ci/signoff_eco \
    -D start_goals=build/ci/start_goals.toml
}

matcher_steps > build/ci/matcher_steps.txt 2>&1 &
matcher=$!
top_steps > build/ci/top_steps.txt 2>&1 &
top=$!
function_steps > build/ci/function_steps.txt 2>&1 &
functions=$!
eco_steps > build/ci/eco_steps.txt 2>&1 &
eco=$!
step signoff_top signoff run signoff/pcdm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top

wait "$functions" "$top" "$matcher" "$eco"
cat build/ci/function_steps.txt build/ci/top_steps.txt build/ci/matcher_steps.txt build/ci/eco_steps.txt

passed=$(grep -l "^pass" build/ci/*.result | wc -l)
failed=$(grep -l "^fail" build/ci/*.result | wc -l)
echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
