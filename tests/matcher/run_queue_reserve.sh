#!/bin/bash
# Queue reserve unit bench. With RESERVE=N the queue is built from a copy
# whose reserve is N words, which must fail for N below four.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/queue_reserve${RESERVE:+_$RESERVE}
mkdir -p "$out"
queue=rtl/pcdm_input_queue.sv
if [ -n "${RESERVE:-}" ]; then
  sed "s/localparam int RESERVE = 4;/localparam int RESERVE = $RESERVE;/" "$queue" > "$out/pcdm_input_queue.sv"
  grep -q "RESERVE = $RESERVE;" "$out/pcdm_input_queue.sv" || { echo "queue_reserve: no reserve to change"; exit 1; }
  queue=$out/pcdm_input_queue.sv
fi

verilator --binary --timing -Wno-fatal --top-module queue_reserve_tb -Mdir "$out/obj" -o queue_reserve_tb \
  tests/matcher/queue_reserve_tb.sv "$queue" rtl/pcdm_sram_128x64.sv rtl/models/fakeram7_128x64.sv \
  rtl/pcdm_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v > "$out/verilate.log" 2>&1 \
  || { tail -n 20 "$out/verilate.log"; exit 1; }
timeout 300 "$out/obj/queue_reserve_tb" | tee "$out/run.log"
grep -q "^QUEUE RESERVE PASS" "$out/run.log"
