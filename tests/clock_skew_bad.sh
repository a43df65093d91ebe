#!/bin/bash
# the skew check must fail on a placed database without a tree, on a tree whose axi_aclk root is delayed, and on a
# tree with one spare axi_aclk flop clocked late
set -u
placed=${1:-${BUILD:-build/vps}/3_place.odb}
tree=${2:-${BUILD:-build/vps}/4_cts.odb}
work=${BUILD:-build/vps}/tests/clock_skew
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $work
passed=0
failed=0

expect_failure() {
  local name=$1 pattern=$2 database=$3
  if SKEW_DB=$database $openroad scripts/clock_skew.tcl > $work/$name.log 2>&1; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" $work/$name.log; then
    echo "ok   $name: $(grep -m1 -E "$pattern" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: failed without '$pattern'"
    tail -n 5 $work/$name.log
    failed=$((failed + 1))
  fi
}

expect_failure no_tree "FAIL no clock tree" $placed

if CHECK_DB=$tree BAD_DB=$work/delayed.odb $openroad tests/cases/clock_delay.tcl > $work/delayed.make.log 2>&1; then
  expect_failure delayed "FAIL slow corner skew -?[0-9.]+ ps between the trees, over 30 ps" $work/delayed.odb
else
  echo "FAIL delayed: no faulty database made"
  failed=$((failed + 1))
fi
rm -f $work/delayed.odb

# and on a spare flop of the crossing groups clocked late, paired with the core_clk crossing registers
if CHECK_DB=$tree BAD_DB=$work/spare_delayed.odb $openroad tests/cases/spare_clock_delay.tcl > $work/spare_delayed.make.log 2>&1; then
  expect_failure spare_delayed "FAIL slow corner skew -?[0-9.]+ ps between the trees, over 30 ps" $work/spare_delayed.odb
  if ! grep -q -E "slow corner, worst skew .* to spare_[0-9]+_flop_axi/CLK \(axi_aclk\)" $work/spare_delayed.log; then
    echo "FAIL spare_delayed: the worst pair is not the delayed spare flop's"
    failed=$((failed + 1))
  fi
else
  echo "FAIL spare_delayed: no faulty database made"
  failed=$((failed + 1))
fi
rm -f $work/spare_delayed.odb

echo "clock skew faults: $passed failed as they should, $failed did not"
[ $failed -eq 0 ]
