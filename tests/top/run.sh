#!/bin/bash
# Author-side top-level checks; the partition sources are given as arguments
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -eq 0 ]; then
  echo "usage: tests/top/run.sh PARTITION_SOURCES..." >&2
  exit 2
fi

out=build/top/sim
mkdir -p "$out"

top_files=(
  rtl/pcdm_clock_gate.sv
  rtl/pcdm_sync.sv
  rtl/pcdm_reset_sync.sv
  rtl/pcdm_sram_128x64.sv
  rtl/pcdm_core_regs.sv
  rtl/pcdm_apb_regs.sv
  rtl/pcdm_codebook_store.sv
  rtl/pcdm_distributor_lane.sv
  rtl/pcdm_distributor.sv
  rtl/pcdm_interleaver.sv
  rtl/pcdm_top.sv
)

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module pcdm_top_author_tb -Mdir "$out/obj" -o pcdm_top_author_tb \
  "${top_files[@]}" rtl/models/fakeram7_128x64.sv tests/models/ICGx1_ASAP7_75t_R.v \
  "$@" tests/top/pcdm_top_author_tb.sv > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

status=0
for test in registers b90 b600 latency arming stalls resets; do
  log="$out/$test.log"
  if ! timeout 600 "$out/obj/pcdm_top_author_tb" +test=$test > "$log" 2>&1; then
    status=1
  fi
  grep -E "^(ERROR|B=|latency|access)" "$log" | head -n 20 || true
  if grep -q "^TEST PASS" "$log" && ! grep -q "^TEST FAIL" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test"
    grep "^TEST" "$log" || tail -n 3 "$log"
    status=1
  fi
done
exit $status
