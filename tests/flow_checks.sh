#!/bin/bash
# each stage check must fail on a copy of the placed database or constraints with one fault
set -u
build=${BUILD:?}
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-8}"
work=$build/tests
mkdir -p $work
passed=0
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" $openroad tests/cases/placed_checks.tcl > $work/$name.log 2>&1; then
    echo "FAIL $name: the checks passed"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" $work/$name.log; then
    echo "ok   $name: $(grep -m1 -o -E "check: .*$pattern.*" $work/$name.log | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: failed without '$pattern'"
    tail -n 5 $work/$name.log
    failed=$((failed + 1))
  fi
}

# the clean database passes
if CHECK_DB=$build/3_place.odb $openroad tests/cases/placed_checks.tcl > $work/clean.log 2>&1; then
  echo "ok   clean: the placed database passes"
  passed=$((passed + 1))
else
  echo "FAIL clean: $(grep -m1 -o -E 'Error: .*' $work/clean.log)"
  failed=$((failed + 1))
fi

# constraints
sed 's/get_ports primitive_ready\]/get_ports primitive_ready_typo]/' $FUNC_SDC > $work/not_found.sdc
expect_failure sdc_not_found "names in .* match nothing" CHECK_DB=$build/3_place.odb FUNC_SDC=$work/not_found.sdc
grep -v 'primitive_ready\]' $FUNC_SDC > $work/unconstrained.sdc
expect_failure sdc_unconstrained "1 unconstrained endpoints" CHECK_DB=$build/3_place.odb FUNC_SDC=$work/unconstrained.sdc

# database faults
for fault in macro_outside macro_overlap macro_off_grid macro_orientation supply_pin power_grid; do
  FAULT=$fault CHECK_DB=$build/3_place.odb BAD_DB=$work/$fault.odb $openroad tests/cases/placed_fault.tcl > $work/$fault.make.log 2>&1 \
    || { echo "FAIL $fault: no faulty copy made"; failed=$((failed + 1)); continue; }
  case $fault in
    macro_outside) pattern="leaves the core" ;;
    macro_overlap) pattern="overlaps" ;;
    macro_off_grid) pattern="off the .* manufacturing grid" ;;
    macro_orientation) pattern="not R0 or MY" ;;
    supply_pin) pattern="supply pins off their nets" ;;
    power_grid) pattern="power grid of VDD is not connected" ;;
  esac
  expect_failure $fault "$pattern" CHECK_DB=$work/$fault.odb
  rm -f $work/$fault.odb
done

echo "flow checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
