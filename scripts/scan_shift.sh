#!/bin/bash
# usage: scripts/scan_shift.sh DATABASE; SCAN_NETLIST simulates another netlist against the database's chains
set -u
database=${1:-${SCAN_DB:-}}
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "scan_shift: FAIL no database '$database'"
  exit 1
fi
work=${SCAN_WORK:-${BUILD:-build/vps}/scan_shift}
models=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/cells.v" "$work/chains.args" "$work/simulation"

# netlist, cell wrappers and the chains as stitched
if ! SCAN_DB=$database SCAN_WORK=$work SCAN_MODELS=$models \
  openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/scan_shift.tcl > "$work/database.log" 2>&1; then
  grep -E "scan_shift: FAIL|Error" "$work/database.log" || tail -n 5 "$work/database.log"
  echo "scan_shift: FAIL on the database $database"
  exit 1
fi
grep "scan_shift:" "$work/database.log"
netlist=${SCAN_NETLIST:-$work/netlist.v}

# the kit's models, copied at run time with their module names given a suffix, so that every cell of
# the netlist, RVT ones too, is a wrapper of its own name around the kit's model
mkdir -p "$work/kit"
rm -f "$work"/kit/*.v
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  sed -E 's/(\w+_ASAP7_75t_R)\b/\1_kit/g' "$file" > "$work/kit/$(basename "$file")"
done
if ! iverilog -g2012 -s scan_shift_tb -o "$work/simulation" "$work/cells.v" "$work"/kit/asap7sc7p5t_*_RVT_TT_*.v \
  "$netlist" scripts/scan_shift_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20
  echo "scan_shift: FAIL the netlist $netlist does not compile"
  exit 1
fi
vvp -n "$work/simulation" $(cat "$work/chains.args") > "$work/simulation.log" 2>&1
status=$?
grep "scan_shift:" "$work/simulation.log"
if [ $status -ne 0 ] || ! tail -n 2 "$work/simulation.log" | grep -q "scan_shift: PASS"; then
  echo "scan_shift: FAIL in simulation of $netlist (log $work/simulation.log)"
  exit 1
fi
