#!/bin/bash
# the scan shift check must fail on a cut chain, a flop off its chain and a chain over the limit
set -u
database=${1:-${SCAN_DB:-${BUILD:-build/vps}/3_place.odb}}
work=${BUILD:-build/vps}/tests/scan_shift
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $work
passed=0
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" > $work/$name.log 2>&1; then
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

# netlist with one scan input tied low, simulated against the database's chains
CHECK_DB=$database FAULT=tied BAD_NETLIST=$work/tied.v $openroad tests/cases/scan_fault.tcl > $work/tied.make.log 2>&1 \
  || { echo "FAIL tied: no faulty netlist made"; exit 1; }
expect_failure tied "bits wrong at scan_out" SCAN_NETLIST=$work/tied.v SCAN_WORK=$work/tied scripts/scan_shift.sh $database

# databases with one flop off its chain, and with two chains joined
for fault in unchained joined; do
  CHECK_DB=$database FAULT=$fault BAD_DB=$work/$fault.odb $openroad tests/cases/scan_fault.tcl > $work/$fault.make.log 2>&1 \
    || { echo "FAIL $fault: no faulty database made"; failed=$((failed + 1)); continue; }
  case $fault in
    unchained) pattern="flops are on no chain" ;;
    joined) pattern="chain 0 has [0-9]+ flops, over 1000" ;;
  esac
  expect_failure $fault "$pattern" SCAN_WORK=$work/$fault scripts/scan_shift.sh $work/$fault.odb
  rm -f $work/$fault.odb
done

echo "scan shift faults: $passed failed as they should, $failed did not"
[ $failed -eq 0 ]
