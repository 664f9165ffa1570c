#!/bin/sh
# builds and runs the engine unit testbench; output goes to build/engine/unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/engine/unit"
# the queue count defaults to the design's own default in rtl/engine/d2d_engine.sv
queues="${1:-$(sed -n 's/^ *parameter int NUM_INJ_QUEUES = \([0-9]*\).*/\1/p' "$root/rtl/engine/d2d_engine.sv")}"
[ -n "$queues" ] || { echo "run.sh: no NUM_INJ_QUEUES default in rtl/engine/d2d_engine.sv"; exit 1; }
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module d2d_engine_tb -GNUM_INJ_QUEUES="$queues" \
  --Mdir "$out/obj_$queues" -o d2d_engine_tb \
  rtl/engine/d2d_engine_pkg.sv $(ls rtl/engine/*.sv | grep -v d2d_engine_pkg.sv) \
  rtl/common/d2d_clock_gate.sv rtl/common/d2d_sram_sp_256x128.sv \
  model/cells/ICGx1_ASAP7_75t_R.v model/cells/BUFx4_ASAP7_75t_R.v model/fakeram_256x128.v \
  tests/unit/engine/d2d_engine_tb.sv > "$out/build_$queues.log" 2>&1
"$out/obj_$queues/d2d_engine_tb" | tee "$out/run_$queues.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run_$queues.log"
