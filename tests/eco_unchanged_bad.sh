#!/bin/bash
# the eco comparison must pass on the base against itself and an unchanged copy, and fail on copies with one macro or grid fault
set -u
database=${1:-${START_DB:-${BUILD:-build/vps}/6_final.odb}}
work=${BUILD:-build/vps}/tests/eco_unchanged
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $work
passed=0
failed=0

compare() {
  local name=$1 start=$2 eco=$3
  START_DB=$start ECO_DB=$eco $openroad scripts/eco_unchanged.tcl > $work/$name.log 2>&1
}

expect_pass() {
  local name=$1
  if compare "$@" && grep -q "eco_unchanged: PASS" $work/$name.log; then
    echo "ok   $name: $(grep -m1 'eco_unchanged: PASS' $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check did not pass"
    tail -n 5 $work/$name.log
    failed=$((failed + 1))
  fi
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if compare $name "$@"; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" $work/$name.log && grep -q "eco_unchanged: FAIL" $work/$name.log; then
    echo "ok   $name: $(grep -m1 -E "$pattern" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: failed without '$pattern'"
    tail -n 5 $work/$name.log
    failed=$((failed + 1))
  fi
}

make_copy() {
  local fault=$1
  FAULT=$fault CHECK_DB=$database BAD_DB=$work/$fault.odb $openroad tests/cases/eco_unchanged_fault.tcl > $work/$fault.make.log 2>&1
}

# the base against itself and against a copy written back unchanged
expect_pass itself $database $database
if make_copy none; then
  expect_pass copy $database $work/none.odb
else
  echo "FAIL copy: no copy made"
  failed=$((failed + 1))
fi
rm -f $work/none.odb

# one fault against the base
for fault in macro_moved macro_mirrored strap_removed rail_shifted; do
  make_copy $fault || { echo "FAIL $fault: no faulty copy made"; failed=$((failed + 1)); continue; }
  case $fault in
    macro_moved|macro_mirrored) pattern="macro .* differs, start .*, revision" ;;
    strap_removed) pattern="VDD M5 missing in the revision" ;;
    rail_shifted) pattern="VSS M1 added in the revision" ;;
  esac
  expect_failure $fault "$pattern" $database $work/$fault.odb
  rm -f $work/$fault.odb
done

# a check that finds nothing to compare fails, even against the same copy
for fault in no_macros no_m6; do
  make_copy $fault || { echo "FAIL $fault: no faulty copy made"; failed=$((failed + 1)); continue; }
  case $fault in
    no_macros) pattern="FAIL no macros: 0 in the start, 0 in the revision" ;;
    no_m6) pattern="grid VSS M6 0 shapes in the start, 0 in the revision, empty" ;;
  esac
  expect_failure $fault "$pattern" $work/$fault.odb $work/$fault.odb
  rm -f $work/$fault.odb
done

# a revision that is not a database
echo "not a database" > $work/unreadable.odb
expect_failure unreadable "FAIL ECO_DB .* cannot be read" $database $work/unreadable.odb
expect_failure missing "FAIL no database in ECO_DB" $database $work/missing.odb
rm -f $work/unreadable.odb

echo "eco unchanged: $passed cases as they should be, $failed not"
[ $failed -eq 0 ]
