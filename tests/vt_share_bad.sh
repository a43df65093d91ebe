#!/bin/bash
# the vt share check must fail on a copy of the database with too many SLVT cells
set -u
database=${1:-${VT_DB:-${BUILD:-build/vps}/3_place.odb}}
work=${BUILD:-build/vps}/tests/vt_share
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $work

CHECK_DB=$database BAD_DB=$work/swapped.odb $openroad tests/cases/vt_swap.tcl > $work/swapped.make.log 2>&1 \
  || { echo "FAIL swapped: no faulty database made"; exit 1; }
pattern="FAIL SLVT is [0-9.]+% of cells, over 35%"
VT_DB=$work/swapped.odb $openroad scripts/vt_share.tcl > $work/swapped.log 2>&1
status=$?
rm -f $work/swapped.odb
if [ $status -eq 0 ]; then
  echo "FAIL swapped: the check passed"
  exit 1
elif grep -q -E "$pattern" $work/swapped.log; then
  echo "ok   swapped: $(grep -m1 -E "$pattern" $work/swapped.log)"
else
  echo "FAIL swapped: failed without '$pattern'"
  tail -n 5 $work/swapped.log
  exit 1
fi
