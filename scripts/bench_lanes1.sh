#!/bin/bash
# usage: scripts/bench_lanes1.sh; builds the testbench with LANES = 1 and runs its workload
set -u
work=${BENCH_LANES1_WORK:-${BUILD:-build/vps}/bench_lanes1}
test=${BENCH_LANES1_TEST:-workload}
mkdir -p "$work"
rm -rf "$work/obj" "$work/run.log"

# the dut instance takes LANES = 1, which is the only change to the bench
sed 's/^  viewport_splitter dut (/  viewport_splitter #(.LANES(1)) dut (/' tb/vps_tb.sv > "$work/vps_tb.sv"
if [ "$(grep -c 'viewport_splitter #(.LANES(1)) dut (' "$work/vps_tb.sv")" != 1 ]; then
  echo "bench_lanes1: FAIL no single dut instance found in tb/vps_tb.sv"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module vps_tb \
  -Mdir "$work/obj" -o bench -j 4 $(grep -v '^#' flow/rtl.f) tb/models/*.sv tb/clock_gate_model.sv \
  tb/vps_model.sv tb/vps_stimulus.sv "$work/vps_tb.sv" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bench_lanes1: FAIL the bench does not build with LANES = 1 (log $work/build.log)"
  exit 1
fi

"$work/obj/bench" +test=$test +seed=1 +lanes=1 +period_ns=0.9375 > "$work/run.log" 2>&1
status=$?
grep -E "^FIGURE|^SUMMARY|^BENCH" "$work/run.log"
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$work/run.log" || ! grep -q "^BENCH PASS$" "$work/run.log"; then
  echo "bench_lanes1: FAIL +test=$test with LANES = 1 (log $work/run.log)"
  exit 1
fi
echo "bench_lanes1: PASS +test=$test with LANES = 1"
