#!/bin/sh
# unit bench of the top's own logic, built into build/top/unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/top/unit"
mkdir -p "$out"
cd "$root"
# the simulator's split of long functions loses a fork's state in the bench's initial
# block, so functions stay whole
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
  --top-module d2d_top_unit_tb --Mdir "$out/obj" -o d2d_top_unit_tb \
  model/cells/AO22x2_ASAP7_75t_R.v \
  model/cells/INVx1_ASAP7_75t_R.v \
  model/cells/BUFx4_ASAP7_75t_R.v \
  model/cells/ICGx1_ASAP7_75t_R.v \
  rtl/common/d2d_sync_2ff.sv \
  rtl/common/d2d_clock_gate.sv \
  rtl/common/d2d_clock_buffer.sv \
  rtl/common/d2d_clock_mux.sv \
  rtl/common/d2d_test_mux.sv \
  rtl/top/d2d_top_pkg.sv \
  rtl/top/d2d_top_clock_root.sv \
  rtl/top/d2d_top_config_relay.sv \
  rtl/top/d2d_top_reset.sv \
  rtl/top/d2d_top_partition_feed.sv \
  rtl/top/d2d_top_epoch.sv \
  rtl/top/d2d_top_timebase.sv \
  rtl/top/d2d_top_regs.sv \
  rtl/top/d2d_top_station_lane.sv \
  rtl/top/d2d_top_station.sv \
  rtl/top/d2d_top_status_relay.sv \
  rtl/top/d2d_top.sv \
  tests/unit/top/loopback_engine.sv \
  tests/unit/top/loopback_router.sv \
  tests/unit/top/d2d_top_unit_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/d2d_top_unit_tb" | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
