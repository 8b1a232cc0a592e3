#!/usr/bin/env bash
# Both levels from the committed sources to GDS, the sign-off command on
# each, and the project's own checks on the routed levels. Every step runs,
# and the script fails if any of them did.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    echo "   passed"
  else
    echo "   FAILED, last lines of build/signoff_all/$name.log:"
    tail -n 5 "build/signoff_all/$name.log"
    failed+=("$name")
    return 1
  fi
}

step flow_matcher make eco views LEVEL=pcdm_matcher

# The partition's sign-off runs beside the top's flow, which reads only the
# partition's views and GDS
step signoff_matcher signoff run signoff/pcdm_matcher.toml --record -j 6 &
matcher_signoff=$!
step flow_top make eco LEVEL=pcdm_top
wait $matcher_signoff || failed+=(signoff_matcher)
step signoff_top signoff run signoff/pcdm_top.toml --record
step scan_matcher make check-scan LEVEL=pcdm_matcher OWN_STAGE=final
step scan_top make check-scan LEVEL=pcdm_top OWN_STAGE=final
step four_state_top make check-four-state-netlist LEVEL=pcdm_top OWN_STAGE=final
step latency make check-latency
step cells make check-cells LEVEL=pcdm_top OWN_STAGE=final
step routed_matcher make check-routed LEVEL=pcdm_matcher
step routed_top make check-routed LEVEL=pcdm_top
step flat_timing make flat-timing

grep -h "^SIGNOFF" build/signoff_all/signoff_*.log
if [ "${#failed[@]}" -gt 0 ]; then
  echo "signoff: ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
