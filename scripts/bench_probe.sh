#!/bin/bash
# usage: scripts/bench_probe.sh [RTL_LIST]; builds the testbench under vps_probe_tb, which checks the
# design's registers against the bench's predictions, and runs every test of design.json
set -u
rtl_list=${1:-flow/rtl.f}
work=${BENCH_PROBE_WORK:-${BUILD:-build/vps}/bench_probe}
top=${BENCH_PROBE_TOP:-vps_probe_tb}
mkdir -p "$work"
rm -rf "$work/obj" "$work"/run.*.log

if [ ! -s "$rtl_list" ]; then
  echo "bench_probe: FAIL no rtl list $rtl_list"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module "$top" \
  -Mdir "$work/obj" -o bench -j 4 $(grep -v '^#' "$rtl_list") tb/models/*.sv tb/clock_gate_model.sv \
  tb/vps_model.sv tb/vps_stimulus.sv tb/vps_tb.sv tb/vps_probe_tb.sv > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bench_probe: FAIL the bench does not build (log $work/build.log)"
  exit 1
fi

# every run of the sign-off bench, four at a time
tests=$(grep -o '"+test=[^"]*"' design.json | tr -d '"' | grep -E -- "${BENCH_PROBE_ONLY:-.}")
if [ -z "$tests" ]; then
  echo "bench_probe: FAIL no runs found in design.json"
  exit 1
fi
printf '%s\n' $tests | paste -d ' ' - - | xargs -P 4 -I {} sh -c \
  'name=$(echo "{}" | tr -d "+" | tr " " ","); timeout 120 '"$work"'/obj/bench {} +period_ns=0.9375 > '"$work"'/run.$name.log 2>&1; echo $? >> '"$work"'/run.$name.log'

status=0
for test in $(printf '%s\n' $tests | paste -d ' ' - - | tr -d '+' | tr ' ' ','); do
  log="$work/run.$test.log"
  grep -E "^PROBE|^BENCH FAIL" "$log" | head -n 8
  if [ "$(tail -n 1 "$log")" != 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log" ||
     { [ "$top" = vps_probe_tb ] && ! grep -q "^PROBE PASS$" "$log"; }; then
    echo "bench_probe: FAIL $test (log $log)"
    status=1
  else
    echo "bench_probe: PASS $test"
  fi
done
exit $status
