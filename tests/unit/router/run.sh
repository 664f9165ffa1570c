#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/router/unit"
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal \
  --top-module d2d_router_tb --Mdir "$out/obj" -o d2d_router_tb \
  rtl/router/d2d_router_pkg.sv \
  rtl/router/d2d_router_route_compute.sv \
  rtl/router/d2d_router_drop_rule.sv \
  rtl/router/d2d_router_credit_return.sv \
  rtl/router/d2d_router_egress_credit.sv \
  rtl/router/d2d_router_drop_counter.sv \
  rtl/router/d2d_router_arbiter.sv \
  rtl/router/d2d_router_input_port.sv \
  rtl/router/d2d_router_engine_input.sv \
  rtl/router/d2d_router_ack_input.sv \
  rtl/router/d2d_router_switch_allocator.sv \
  rtl/router/d2d_router_crossbar.sv \
  rtl/router/d2d_router_ack_switch.sv \
  rtl/router/d2d_router.sv \
  rtl/common/d2d_clock_gate.sv \
  rtl/common/d2d_rf_1r1w_64x64.sv \
  model/cells/ICGx1_ASAP7_75t_R.v \
  model/fakeregfile_64x64.v \
  tests/unit/router/d2d_router_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/d2d_router_tb" | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
