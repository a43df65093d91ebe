#!/bin/bash
# the spare report must pass on a database with spares and fail on copies with one spare fault each
set -u
database=${1:-${REPORT_DB:-${BUILD:-build/vps}/3_place.odb}}
record=${2:-$(dirname $database)/reports/3_spares.tsv}
work=${BUILD:-build/vps}/tests/spare_report
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $work
passed=0
failed=0

report() {
  local name=$1 checked=$2 start=${3:-}
  REPORT_DB=$checked SPARES_RECORD=$record SPARES_START=$start SPARES_REPORT=$work/$name.txt \
    $openroad scripts/spare_report.tcl > $work/$name.log 2>&1
}

expect_failure() {
  local name=$1 pattern=$2
  if ! FAULT=$name CHECK_DB=$database BAD_DB=$work/$name.odb $openroad tests/cases/spare_fault.tcl > $work/$name.make.log 2>&1; then
    echo "FAIL $name: no faulty database made"
    tail -n 3 $work/$name.make.log
    failed=$((failed + 1))
    return
  fi
  if report $name $work/$name.odb; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif ! grep -q -E "report_spares: FAIL .*$pattern" $work/$name.log; then
    echo "FAIL $name: failed without '$pattern'"
    tail -n 5 $work/$name.log
    failed=$((failed + 1))
  elif ! grep -q "report_spares: FAIL 1 fault," $work/$name.log; then
    echo "FAIL $name: more faults reported than the one made"
    grep 'report_spares: FAIL' $work/$name.log | head -n 5
    failed=$((failed + 1))
  else
    echo "ok   $name: $(grep -m1 -E "$pattern" $work/$name.log)"
    passed=$((passed + 1))
  fi
  rm -f $work/$name.odb
}

# the unchanged database first, against itself as the start
if report good $database $database && grep -q "report_spares: PASS" $work/good.log; then
  echo "ok   good: $(grep -m1 'report_spares: PASS' $work/good.log)"
  passed=$((passed + 1))
else
  echo "FAIL good: the check did not pass on $database"
  grep -m5 'report_spares: FAIL' $work/good.log || tail -n 5 $work/good.log
  failed=$((failed + 1))
fi

expect_failure signal_input "input spare_[0-9]+_nand[a-z_]*/A is on net .*, not on a tie net of group [0-9]+"
expect_failure master "spare_[0-9]+_inverter_fast is INVx2_ASAP7_75t_R, inserted as INVx2_ASAP7_75t_L"
expect_failure dont_touch "logic spare spare_[0-9]+_nor[a-z_]* is not dont_touch"
expect_failure far_register "register .* \(core_clk\) at .* is [0-9.]+ um from the nearest complete group with a flop on its clock, over 20 um, and no group is within reach"
expect_failure other_clock "register .* \(axi_aclk\) at .* has no group with a flop on its clock within 20 um .*: the groups within reach carry only core_clk flops"

# the comparison with a start database, on the copy whose spare changed master
if FAULT=master CHECK_DB=$database BAD_DB=$work/start_changed.odb $openroad tests/cases/spare_fault.tcl > $work/start_changed.make.log 2>&1 \
    && ! report start_changed $work/start_changed.odb $database && grep -q -E "report_spares: FAIL spare_[0-9]+_inverter_fast changed since the start" $work/start_changed.log; then
  echo "ok   start: $(grep -m1 'changed since the start' $work/start_changed.log)"
  passed=$((passed + 1))
else
  echo "FAIL start: no change against the start database reported"
  failed=$((failed + 1))
fi
rm -f $work/start_changed.odb

echo "spare report faults: $passed passed or failed as they should, $failed did not"
[ $failed -eq 0 ]
