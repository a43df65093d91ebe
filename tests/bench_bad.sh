#!/bin/bash
# the bench's directed rounds and the probe's register checks must fail on copies of the rtl with
# one fault each; vps_tb alone is the sign-off bench, vps_probe_tb adds the register checks
set -u
work=${BUILD:-build/vps}/tests/bench_bad
rm -rf "$work"
mkdir -p "$work"
status=0

# name, file, edit, bench top, runs, a line that must come before the first failure, and a line
# that the failure must print. y_hi_inclusive clears the carry into the y_hi adder, which gives
# release 1.1's inclusive y_hi, and lanes_swapped sends each port's copies through the other lane,
# which the ports can't see.
faults=(
  "clear_dropped_on_reset#vps_config.sv#s/overflow_clear <= write_data\[3:2\] \& {2{status_write \& write_strobe\[0\]}};/overflow_clear <= write_data[3:2] \& {2{status_write \& write_strobe[0] \& axi_aresetn}};/#vps_tb#resets#-#BENCH FAIL STATUS clear on the axi reset edge"
  "credit_counted_at_pick#vps_output_stage.sv#s/assign credit_excess = credit_taken \& count_full;/assign credit_excess = credit_taken \& count_full \& ~reserve;/;s/assign credit_counted = credit_taken \& ~count_full;/assign credit_counted = credit_taken \& ~credit_excess;/#vps_tb#credits#-#BENCH FAIL after a credit in the cycle of a pick"
  "copy_after_axi_reset#vps_commit_control.sv#s/assign active_load = copy_ready \& request_live;/assign active_load = copy_ready;/#vps_tb#commit_resets#CHECK core reset during a held commit, axi reset from E2 - 1: COMMIT_BUSY 0#BENCH FAIL"
  "hold_without_open_ports#vps_commit_control.sv#s/commit_done <= config_load | (commit_done \& request_live);/commit_done <= config_load | (commit_done \& commit_request);/#vps_probe_tb#resets#-#BENCH FAIL probe: after edge [0-9]*: commit request"
  "acknowledge_needs_request#vps_commit_control.sv#s/commit_done <= config_load | (commit_done \& request_live);/commit_done <= (config_load | commit_done) \& request_live;/#vps_probe_tb#commit_resets#-#BENCH FAIL probe: after edge [0-9]*: commit request"
  "clear_in_both_cycles#vps_config.sv#s/assign clear_now = overflow_clear \& ~clear_previous;/assign clear_now = overflow_clear;/#vps_probe_tb#credits#-#BENCH FAIL probe: CREDIT_OVERFLOW[01] register is"
  "credit_counted_at_pick_probe#vps_output_stage.sv#s/assign credit_excess = credit_taken \& count_full;/assign credit_excess = credit_taken \& count_full \& ~reserve;/;s/assign credit_counted = credit_taken \& ~count_full;/assign credit_counted = credit_taken \& ~credit_excess;/#vps_probe_tb#credits#-#BENCH FAIL probe: port [01] after the pick"
  "active_copy_late#vps_config.sv#s/.enable(active_load | ~core_reset_n),/.enable(config_load | ~core_reset_n),/#vps_probe_tb#commit#-#BENCH FAIL probe: after the load at edge"
  "y_hi_inclusive#vps_seam_unit.sv#s/.second({target_y_offset, 1'b1}),/.second({target_y_offset, 1'b0}),/#vps_tb#ownership#-#^BENCH FAIL port [01] copy mismatch for region [0-8] in scissor y_hi$"
  "old_id#vps_config.sv#s/localparam logic \[31:0\] ID_VALUE = 32'h5650_0002;/localparam logic [31:0] ID_VALUE = 32'h5650_0001;/#vps_tb#ownership#CHECK largest target coordinate, region 8 on port 1#BENCH FAIL ID reads 56500001 after the seam rounds"
  "lanes_swapped#viewport_splitter.sv#s/(read_done_port == 1'(lane))/(read_done_port != 1'(lane))/;s/assign output_valid = lane_valid\[1:0\];/assign output_valid = {lane_valid[0], lane_valid[1]};/;s/assign output_copy = lane_copy\[1:0\];/assign output_copy = {lane_copy[0], lane_copy[1]};/#vps_probe_tb#ownership#-#BENCH FAIL probe: the seam rounds' copies did not leave each lane on the lane's own port"
)

for fault in "${faults[@]}"; do
  IFS='#' read -r name file edit top runs after pattern <<< "$fault"
  if ! echo "$name" | grep -q -E -- "${BENCH_BAD_ONLY:-.}"; then
    continue
  fi
  dir=$work/$name
  mkdir -p "$dir/rtl"
  : > "$dir/rtl.f"
  while read -r source; do
    cp "$source" "$dir/rtl/"
    echo "$dir/rtl/$(basename "$source")" >> "$dir/rtl.f"
  done < <(grep -v '^#' flow/rtl.f)
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL $name: the edit changed nothing in $file"
    status=1
    continue
  fi
  if BENCH_PROBE_TOP=$top BENCH_PROBE_ONLY="test=$runs " BENCH_PROBE_WORK=$dir/bench scripts/bench_probe.sh "$dir/rtl.f" > "$dir/run.log" 2>&1; then
    echo "FAIL $name: $top passed +test=$runs"
    status=1
    continue
  fi
  log=$(ls "$dir"/bench/run.*.log)
  first=$(grep -n -m1 "BENCH FAIL" "$log" | cut -d: -f1)
  if [ "$after" != - ]; then
    mark=$(grep -n -m1 -F "$after" "$log" | cut -d: -f1)
    if [ -z "$mark" ] || [ -z "$first" ] || [ "$first" -lt "$mark" ]; then
      echo "FAIL $name: the first failure of +test=$runs does not follow '$after'"
      status=1
      continue
    fi
  fi
  if grep -h -m1 -E "$pattern" "$log" > "$dir/seen.txt"; then
    echo "ok   $name: $(cut -c1-200 "$dir/seen.txt")"
  else
    echo "FAIL $name: $top failed +test=$runs without '$pattern'"
    tail -n 5 "$dir/run.log"
    status=1
  fi
done
exit $status
