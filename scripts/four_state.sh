#!/bin/bash
# usage: scripts/four_state.sh [FILE_LIST]; the list names the rtl files, one a line, default flow/rtl.f
set -u
list=${1:-${FOUR_STATE_LIST:-flow/rtl.f}}
work=${FOUR_STATE_WORK:-${BUILD:-build/vps}/four_state}
if [ ! -f "$list" ]; then
  echo "four_state: FAIL no file list '$list'"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/simulation"

# behavioural clock gate: the enable is latched while the clock is low
cat > "$work/clock_gate.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

if ! iverilog -g2012 -s vps_four_state_tb -o "$work/simulation" $(grep -v '^#' "$list") tb/models/*.sv \
  "$work/clock_gate.v" tb/vps_four_state_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | tail -n 20
  echo "four_state: FAIL the sources in $list do not compile"
  exit 1
fi

# both resets together, and each ahead of the other
failed=0
for order in together core_first axi_first; do
  vvp -n "$work/simulation" +order=$order > "$work/$order.log" 2>&1
  status=$?
  grep "four_state:" "$work/$order.log"
  if [ $status -ne 0 ] || ! tail -n 2 "$work/$order.log" | grep -q "four_state: PASS"; then
    echo "four_state: FAIL with resets $order (log $work/$order.log)"
    failed=1
  fi
done
exit $failed
