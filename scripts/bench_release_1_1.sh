#!/bin/bash
# usage: scripts/bench_release_1_1.sh [--rtl] [--expect pass] NETLIST_OR_LIST
# Release 1.1 has inclusive scissor upper bounds, so the sign-off bench's ownership run must fail
# on its netlist or rtl, first on a copy whose scissor upper bounds alone differ. --rtl takes a
# list of rtl files instead of a gate netlist, and --expect pass runs the control on the current rtl.
set -u
mode=netlist
expect=fail
while [ $# -gt 1 ]; do
  case "$1" in
    --rtl) mode=rtl; shift ;;
    --expect) expect=$2; shift 2 ;;
    *) break ;;
  esac
done
source=${1:-}
if [ $# -ne 1 ] || { [ "$expect" != fail ] && [ "$expect" != pass ]; }; then
  echo "bench_release_1_1: FAIL usage: $0 [--rtl] [--expect pass|fail] NETLIST_OR_LIST (got '$*')"
  exit 1
fi
if [ ! -s "$source" ]; then
  echo "bench_release_1_1: FAIL no $mode file $source"
  exit 1
fi
name=$mode.$(echo "$source" | tr -c 'A-Za-z0-9_\n' _)
work=${BENCH_RELEASE_WORK:-${BUILD:-build/vps}/bench_release_1_1}/$name
mkdir -p "$work"
rm -rf "$work/obj" "$work/run.log" "$work/cells"
first_line='^BENCH FAIL port [01] copy mismatch for region [0-8] in scissor [xy]_hi(, scissor [xy]_hi)?$'

# the run that holds the seam rounds
run=$(grep -o '"+test=ownership [^"]*"' design.json | tr -d '"')
if [ -z "$run" ]; then
  echo "bench_release_1_1: FAIL no ownership run in design.json"
  exit 1
fi

if [ "$mode" = rtl ]; then
  design=$(grep -v '^#' "$source")
  cells="tb/clock_gate_model.sv"
  defines=
else
  # Kit models of the combinational cells as they lie, and for the L and SL flavours the same
  # files with the names changed. Their UDP tables, which Verilator can't read, are skipped by
  # their own guards, so the flops and clock gates get behavioural models without delay.
  models=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
  kit=$(ls "$models"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_*.v 2> /dev/null)
  sequential=$(ls "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null)
  if [ "$(echo "$kit" | wc -w)" != 4 ] || [ -z "$sequential" ]; then
    echo "bench_release_1_1: FAIL the kit's cell models are not in $models"
    exit 1
  fi
  mkdir -p "$work/cells"
  cells="$kit"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit > "$work/cells/kit_$flavour.v"
    cells="$cells $work/cells/kit_$flavour.v"
  done
  defines=$(grep -ho '_udp_def_[A-Za-z0-9_]*' $kit $sequential | sort -u | sed 's/^/+define+/')

  # sequential cells that the netlist uses
  : > "$work/cells/sequential.v"
  for cell in $(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\s' "$source" | tr -d ' ' | sort -u); do
    base=${cell%_ASAP7_75t_*}
    if ! grep -qE "^module ${base}_ASAP7_75t_R\b" $sequential; then
      continue
    fi
    case "$base" in
      SDFH*)
        printf 'module %s (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n  always @(posedge CLK)\n    QN <= ~(SE ? SI : D);\nendmodule\n' "$cell" ;;
      DFFHQN*)
        printf 'module %s (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n  always @(posedge CLK)\n    QN <= ~D;\nendmodule\n' "$cell" ;;
      ICGx1)
        sed "s/ICGx1_ASAP7_75t_R/$cell/" tb/clock_gate_model.sv ;;
      *)
        echo "bench_release_1_1: FAIL no model for the sequential cell $cell" >&2
        exit 1 ;;
    esac >> "$work/cells/sequential.v" || exit 1
  done
  cells="$cells $work/cells/sequential.v"
  design=$source
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module vps_tb \
  -Mdir "$work/obj" -o bench -j 4 $defines $cells $design tb/models/*.sv tb/vps_model.sv tb/vps_stimulus.sv \
  tb/vps_tb.sv > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bench_release_1_1: FAIL the bench does not build on $source (log $work/build.log)"
  exit 1
fi

# scan_enable and scan_in are held at 0 by the bench itself
/usr/bin/time -f '%e s wall' -o "$work/run.time" timeout 1200 "$work/obj/bench" $run +period_ns=0.9375 > "$work/run.log" 2>&1
status=$?
first=$(grep -m1 '^BENCH FAIL' "$work/run.log")
echo "bench_release_1_1: $run on $source, exit status $status, $(cat "$work/run.time")"
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || [ -n "$first" ] || [ "$(grep -c '^BENCH PASS$' "$work/run.log")" != 1 ]; then
    echo "bench_release_1_1: FAIL the control run did not pass on $source: ${first:-exit status $status} (log $work/run.log)"
    exit 1
  fi
  grep -E '^CHECK (seam rounds|largest|ID reads)' "$work/run.log"
  echo "bench_release_1_1: PASS the bench passes $run on $source"
  exit 0
fi
if [ -z "$first" ] || ! grep -qE "^BENCH FAIL [0-9]+ failures in test ownership$" "$work/run.log"; then
  echo "bench_release_1_1: FAIL the bench did not fail $run to its end on $source, exit status $status (log $work/run.log)"
  exit 1
fi
if ! echo "$first" | grep -qE "$first_line"; then
  echo "bench_release_1_1: FAIL the first failure on $source is not in the scissor's upper bounds: $first (log $work/run.log)"
  exit 1
fi
grep -m1 -A2 '^BENCH FAIL' "$work/run.log"
echo "bench_release_1_1: PASS the bench fails $run on $source, first at the scissor's upper bounds"
