#!/bin/bash
# the model comparison must fail on copies of the slow models with one arc changed, or with one arc or port
# left out of both
set -u
name=${VIEW_NAME:-vps}
build=${VIEW_BUILD:-${BUILD:-build/vps}}
views=${VIEW_DIR:-$build/views}
logs=${VIEW_LOGS:-$build/logs/views}
work=$build/tests/models_compare
python=${PYTHON_EXE:-python3}
sta="sta -no_init -no_splash -exit -threads ${THREADS:-4}"
model=$views/${name}_slow.lib
early_model=$views/${name}_slow_early.lib
for file in "$model" "$early_model" "$logs/model_compare_slow.sdc" "$logs/model_compare_slow_netlist.txt"; do
  if [ ! -f "$file" ]; then
    echo "FAIL no $file (make views-one first)"
    exit 1
  fi
done
if [ -z "${MODEL_TOLERANCE_PS:-}" ] || [ -z "${MODEL_CHECK_TOLERANCE_PS:-}" ]; then
  echo "FAIL MODEL_TOLERANCE_PS or MODEL_CHECK_TOLERANCE_PS is not set (make models-compare-bad)"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
ln -s "$(realpath "$logs/model_compare_slow.sdc")" "$(realpath "$logs/model_compare_slow_netlist.txt")" "$work/"

compare() {
  VIEW_LOGS=$work VIEW_CORNER=slow MODEL_LIB=$1 MODEL_EARLY_LIB=$2 $sta flow/model_compare.tcl > "$3" 2>&1
}

# the unchanged model first, whose faults the others must not merely repeat
compare "$model" "$early_model" "$work/unchanged.log"
unchanged=$?
grep -E '^model compare: (PASS|FAIL .*: [0-9]+ faults)' "$work/unchanged.log" || { echo "FAIL unchanged: no verdict"; exit 1; }

run_case() {
  label=$1
  pattern=$2
  which=$3
  shift 3
  late=$model
  early=$early_model
  if [ "$which" != late ]; then
    early=$work/${label}_early.lib
    $python tests/cases/model_arc_edit.py "$early_model" "$early" "$@" || { echo "FAIL $label: no faulty model made"; return 1; }
  fi
  if [ "$which" != early ]; then
    late=$work/$label.lib
    $python tests/cases/model_arc_edit.py "$model" "$late" "$@" || { echo "FAIL $label: no faulty model made"; return 1; }
  fi
  compare "$late" "$early" "$work/$label.log"
  status=$?
  line=$(grep -m1 -F "model compare: FAIL $pattern" "$work/$label.log")
  if [ $status -eq 0 ]; then
    echo "FAIL $label: the comparison passed"
    return 1
  elif [ -z "$line" ]; then
    echo "FAIL $label: failed without 'FAIL $pattern'"
    tail -n 3 "$work/$label.log"
    return 1
  elif grep -q -x -F "$line" "$work/unchanged.log"; then
    echo "FAIL $label: the unchanged model fails the same way: $line"
    return 1
  fi
  echo "ok   $label: $line"
}

failures=0
run_case setup_plus_0.1ps "primitive_valid setup core_clk rise: " late primitive_valid setup_rising rise_constraint 0.1 || failures=$((failures + 1))
run_case hold_dropped "axi_wdata[7] hold axi_aclk: no such arc in the model" both "axi_wdata[7]" hold_rising - drop || failures=$((failures + 1))
run_case output_plus_3ps "copy1_data[100] max core_clk fall: " late "copy1_data[100]" rising_edge cell_fall 3.0 || failures=$((failures + 1))
run_case early_output_minus_3ps "copy0_valid min core_clk rise: " early copy0_valid rising_edge cell_rise -3.0 || failures=$((failures + 1))
run_case port_dropped "core_rst_n is missing from the model" both core_rst_n - - drop || failures=$((failures + 1))
echo "unchanged model: exit $unchanged"
exit $failures
