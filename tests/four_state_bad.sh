#!/bin/bash
# the four-state check must fail on a copy of the rtl whose axi write response valid has no reset
set -u
work=${BUILD:-build/vps}/tests/four_state
rm -rf $work
mkdir -p $work/rtl
while read -r file; do
  cp "$file" $work/rtl/
  echo "$work/rtl/$(basename "$file")" >> $work/rtl.f
done < <(grep -v '^#' flow/rtl.f)
sed -i '/if (!reset_n) begin/,/end else begin/{/response_valid <= 1.b0;/d}' $work/rtl/vps_axi_slave.sv
if cmp -s rtl/vps_axi_slave.sv $work/rtl/vps_axi_slave.sv; then
  echo "FAIL unreset: no reset line removed"
  exit 1
fi

pattern="axi_bvalid is x"
if FOUR_STATE_WORK=$work/run scripts/four_state.sh $work/rtl.f > $work/unreset.log 2>&1; then
  echo "FAIL unreset: the check passed"
  exit 1
elif grep -q "$pattern" $work/unreset.log; then
  echo "ok   unreset: $(grep -m1 "$pattern" $work/unreset.log)"
else
  echo "FAIL unreset: failed without '$pattern'"
  tail -n 5 $work/unreset.log
  exit 1
fi
