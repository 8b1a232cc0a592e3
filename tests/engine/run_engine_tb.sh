#!/bin/bash
# Engine unit testbench: vectors, Verilator build and the runs, for each W given
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/engine
widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(32)
fi

python3 tests/engine/engine_vectors.py "$out/vec"

status=0
for w in "${widths[@]}"; do
  obj="$out/obj$w"
  verilator --binary --timing -Wno-fatal --top-module engine_tb -GW="$w" -Mdir "$obj" -o engine_tb \
    tests/engine/engine_tb.sv rtl/pcdm_engine*.sv rtl/pcdm_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v \
    > "$out/verilate$w.log" 2>&1

  # Random stalls on both sides, then the rate runs with none
  for run in "random +seed=1" "random +seed=2 +stall=60 +gap=50" "edge +seed=3" "edge +seed=4 +stall=0 +gap=0" \
             "rate600 +stall=0 +gap=0" "rate570 +stall=0 +gap=0" "own570 +stall=0 +gap=0"; do
    set -- $run
    log="$out/run_w${w}_$(echo "$run" | tr ' +=' '___').log"
    timeout 600 "$obj/engine_tb" +vec="$out/vec/$1" "${@:2}" > "$log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    figure=$(grep -E "^FIGURE cycles_per_block_x100" "$log" | awk '{printf "%.2f cycles/block", $3 / 100}' || true)
    echo "W=$w $run: ${verdict:-BENCH FAIL no verdict} $figure"
    if [ "$verdict" != "BENCH PASS" ]; then
      status=1
    fi
  done
done
exit $status
