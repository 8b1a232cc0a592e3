#!/usr/bin/env bash
# The block as shipped in release 1.2: both levels from the committed
# sources to GDS as in 1.0, the ECO on 1.0's routed top, the sign-off
# command on the partition and on the ECO's top, and the project's own
# checks on the routed partition and the ECO's top. Every step runs, and the
# script fails if any of them did.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
failed=()

step() {
  local name=$1
  shift
  echo "== $name started $(date -u +%H:%M:%S)"
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    echo "== $name passed $(date -u +%H:%M:%S)"
  else
    echo "== $name FAILED $(date -u +%H:%M:%S), last lines of build/signoff_all/$name.log:"
    tail -n 5 "build/signoff_all/$name.log"
    return 1
  fi
}

# Own checks on the routed levels, one after the other
own_checks() {
  local own_failed=0
  step scan_matcher make check-scan LEVEL=pcdm_matcher OWN_STAGE=final || own_failed=1
  step scan_top make check-scan LEVEL=pcdm_top OWN_STAGE=final || own_failed=1
  step four_state_matcher make check-four-state LEVEL=pcdm_matcher || own_failed=1
  step four_state_top make check-four-state LEVEL=pcdm_top || own_failed=1
  step four_state_netlist_matcher make check-four-state-netlist LEVEL=pcdm_matcher OWN_STAGE=final || own_failed=1
  step four_state_netlist_top make check-four-state-netlist LEVEL=pcdm_top OWN_STAGE=final || own_failed=1
  step latency make check-latency || own_failed=1
  step block_latency make check-block-latency || own_failed=1
  step reserve make check-reserve || own_failed=1
  step cells make check-cells LEVEL=pcdm_top OWN_STAGE=final || own_failed=1
  step routed_matcher make check-routed LEVEL=pcdm_matcher || own_failed=1
  step routed_top make check-routed LEVEL=pcdm_top || own_failed=1
  step flat_timing make flat-timing || own_failed=1
  step single_block make eco-bench-single-block LEVEL=pcdm_top || own_failed=1
  step reset_in_access make eco-bench-reset-in-access LEVEL=pcdm_top || own_failed=1
  # hand-off views last, since they copy the flat timing reports
  step handoff make handoff || own_failed=1
  return $own_failed
}

step flow_matcher make eco views LEVEL=pcdm_matcher || failed+=(flow_matcher)

# The partition's sign-off runs beside the top's flow, which reads only the
# partition's views and GDS
step signoff_matcher signoff run signoff/pcdm_matcher.toml --record -j 6 &
matcher_signoff=$!
# The top is built on the partition's views: without them it does not run,
# and counts as failed
if [[ " ${failed[*]-} " == *" flow_matcher "* ]]; then
  echo "== flow_top not run: the partition's flow failed"
  failed+=(flow_top)
else
  step flow_top make eco LEVEL=pcdm_top || failed+=(flow_top)
fi
if [[ " ${failed[*]-} " == *" flow_top "* ]]; then
  echo "== flow_eco not run: the top's flow failed"
  failed+=(flow_eco)
else
  step flow_eco make eco-release-build LEVEL=pcdm_top || failed+=(flow_eco)
fi
wait $matcher_signoff || failed+=(signoff_matcher)

# The own checks read only the flow's databases, so they run beside the
# ECO top's sign-off; they read the ECO's top and the patched RTL
export TOP_BUILD=build/eco_1_2
own_checks &
own=$!
step signoff_eco signoff run signoff/pcdm_top_eco_1_2.toml --record || failed+=(signoff_eco)
wait $own || failed+=(own_checks)

grep -h "^SIGNOFF" build/signoff_all/signoff_*.log
if [ "${#failed[@]}" -gt 0 ]; then
  echo "signoff: ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
