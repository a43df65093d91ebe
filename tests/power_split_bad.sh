#!/bin/bash
# scripts/power_split.py must split a good power table, and must fail on a row that it can't read,
# on a cell without a threshold flavour and on an instance that the netlist does not have
set -u
work=${BUILD:-build/vps}/tests/power_split
netlist=tests/cases/power_split_netlist.v
mkdir -p $work
header=$(printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w')
good="$header
binner.a_reg	SDFHx1_ASAP7_75t_L	1e-6	1e-6	1e-9	2.001e-6
_1_	INVx1_ASAP7_75t_L	1e-7	1e-7	1e-10	2.001e-7
lanes[0].b_reg	SDFHx1_ASAP7_75t_R	1e-6	1e-6	1e-10	2.0001e-6"
echo "$good" > $work/good.tsv
python3 scripts/power_split.py --instances $work/good.tsv --netlist $netlist > $work/good.log 2>&1 \
  && grep -q -E '^lanes\[0\] +2 ' $work/good.log && grep -q -E '^binner +1 ' $work/good.log \
  || { echo "FAIL good: the table was not split by unit"; cat $work/good.log; exit 1; }
echo "ok   good: the inverter that feeds lanes[0]'s register counts to lanes[0] (2 cells), binner keeps its register"
echo "_1_" > $work/spares.txt
python3 scripts/power_split.py --instances $work/good.tsv --netlist $netlist --spares $work/spares.txt > $work/spares.log 2>&1 \
  && grep -q -E '^lanes\[0\] +1 ' $work/spares.log && grep -A2 -E '^spares ' $work/spares.log | grep -q -E '^LVT +1 ' \
  || { echo "FAIL spares: the spare was not split off"; cat $work/spares.log; exit 1; }
echo "ok   spares: the inverter listed as a spare leaves lanes[0] and stands in the spares table"
echo "_7_" > $work/spares_missing.txt
if python3 scripts/power_split.py --instances $work/good.tsv --netlist $netlist --spares $work/spares_missing.txt > $work/spares_missing.log 2>&1; then
  echo "FAIL spares_missing: the script passed"; exit 1
fi
grep -q "spares are not in the netlist" $work/spares_missing.log || { echo "FAIL spares_missing: wrong failure"; cat $work/spares_missing.log; exit 1; }
echo "ok   spares_missing: $(cat $work/spares_missing.log)"
status=0
check() {
  name=$1; pattern=$2; table=$3
  echo "$table" > $work/$name.tsv
  if python3 scripts/power_split.py --instances $work/$name.tsv --netlist $netlist > $work/$name.log 2>&1; then
    echo "FAIL $name: the script passed"; status=1
  elif grep -q -E "$pattern" $work/$name.log; then
    echo "ok   $name: $(grep -m1 -E "$pattern" $work/$name.log)"
  else
    echo "FAIL $name: failed without '$pattern'"; tail -n 3 $work/$name.log; status=1
  fi
}
check short_row "line 3 has 5 fields" "$header
binner.a_reg	SDFHx1_ASAP7_75t_L	1e-6	1e-6	1e-9	2.001e-6
_1_	INVx1_ASAP7_75t_L	1e-7	1e-7	1e-10"
check no_flavour "has no threshold flavour" "$header
binner.a_reg	SDFHx1	1e-6	1e-6	1e-9	2.001e-6"
check unknown_instance "is not in the netlist" "$header
_9_	INVx1_ASAP7_75t_L	1e-7	1e-7	1e-10	2.001e-7"
check header "unexpected header" "instance	cell	leakage_w
_1_	INVx1_ASAP7_75t_L	1e-10"
exit $status
