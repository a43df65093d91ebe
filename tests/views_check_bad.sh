#!/bin/bash
# the views load check must fail on a faulty copy of the views
set -u
name=${VIEW_NAME:-vps}
views=${VIEW_DIR:-${VIEW_BUILD:-${BUILD:-build/vps}}/views}
work=${VIEW_BUILD:-${BUILD:-build/vps}}/tests/views_check
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
if [ ! -f "$views/${name}_slow.lib" ] || [ ! -f "$views/$name.spef" ]; then
  echo "FAIL no views in $views (make views-one first)"
  exit 1
fi

# a copy of the views that links to every file but those at fault
faulty_views() {
  rm -rf "$work/views"
  mkdir -p "$work/views"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/views/"
  done
  for file in "$@"; do
    rm "$work/views/$file"
  done
}

run_case() {
  label=$1
  shift
  VIEW_DIR=$work/views $openroad scripts/check_views.tcl > "$work/$label.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $label: the check passed"
    return 1
  fi
  result=0
  for pattern in "$@"; do
    if grep -q -E "$pattern" "$work/$label.log"; then
      echo "ok   $label: $(grep -m1 -E "$pattern" "$work/$label.log")"
    else
      echo "FAIL $label: failed without '$pattern'"
      result=1
    fi
  done
  return $result
}

failures=0
mkdir -p "$work"

# one fault in each of five views: a truncated gds and slow model, no power use on VDD, another
# clock period, the parasitics of one net left out
faulty_views $name.gds ${name}_slow.lib $name.lef ${name}_func.sdc $name.spef
head -c $(($(stat -c %s "$views/$name.gds") / 2)) "$views/$name.gds" > "$work/views/$name.gds"
head -c $(($(stat -c %s "$views/${name}_slow.lib") / 2)) "$views/${name}_slow.lib" > "$work/views/${name}_slow.lib"
sed '/^  PIN VDD/,/^  END VDD/s/USE POWER/USE SIGNAL/' "$views/$name.lef" > "$work/views/$name.lef"
sed -E 's/^(create_clock -name core_clk -period )[0-9.]+/\11000.0000/' "$views/${name}_func.sdc" > "$work/views/${name}_func.sdc"
awk '/^\*D_NET/ { net++ } net != 1 { print } /^\*END/ && net == 1 { net++ }' "$views/$name.spef" > "$work/views/$name.spef"
run_case faults "views_check: FAIL gds " "views_check: FAIL slow liberty: " "views_check: FAIL lef: supply pins" \
  "views_check: FAIL func sdc: core_clk period 1000" "views_check: FAIL spef: " || failures=$((failures + 1))

# the obstruction put back over the first signal pin and over a VDD strap, and a second M6
# obstruction on the first
faulty_views $name.lef
awk '
  /^  PIN / { pin = $2 }
  pin != "" && !signal && /^        RECT/ && pin !~ /^VDD|^VSS/ { signal = $2 " " $3 " " $4 " " $5; signal_layer = layer }
  pin == "VDD" && !strap && /^        RECT/ && layer == "M9" { strap = $2 " " $3 " " $4 " " $5 }
  /^      LAYER/ { layer = $2 }
  /^  OBS/ { obstruction = 1 }
  { print }
  obstruction && /^    LAYER M4 ;/ && signal_layer == "M4" { print "     RECT  " signal " ;" }
  obstruction && /^    LAYER M5 ;/ && signal_layer == "M5" { print "     RECT  " signal " ;" }
  obstruction && /^    LAYER M9 ;/ { print "     RECT  " strap " ;" }
  obstruction && /^    LAYER M6 ;/ { print "     RECT  0.000 0.000 10.000 10.000 ;" }
' "$views/$name.lef" > "$work/views/$name.lef"
run_case covered_pin "views_check: covered [^ ]+ M[45] " "views_check: covered VDD M9 " \
  "views_check: FAIL lef: [0-9]+ pin shapes under obstructions" "views_check: FAIL lef: [0-9]+ overlapping obstructions" \
  || failures=$((failures + 1))

# the slow model in place of the fast one
faulty_views ${name}_fast.lib
sed -E 's/^library \(([^)]*)_slow\)/library (\1_fast)/' "$views/${name}_slow.lib" > "$work/views/${name}_fast.lib"
run_case slow_as_fast "views_check: FAIL liberty: [0-9]+ of [0-9]+ clock-to-output arcs are not faster" || failures=$((failures + 1))

# the late model in place of the early one, every output as late as in the late model, and one arc
# a picosecond later
faulty_views ${name}_typical_early.lib
awk '
  /^library \(/ { sub(/\)/, "_early)") }
  /pin\("primitive_ready"\)/ { pin = 1 }
  pin && /cell_rise/ { table = 1 }
  pin && table && /values\("/ { match($0, /values\("[0-9.]+/); first = substr($0, RSTART + 8, RLENGTH - 8); sub(first, sprintf("%.5f", first + 1)); pin = 0; table = 0 }
  { print }
' "$views/${name}_typical.lib" > "$work/views/${name}_typical_early.lib"
run_case late_as_early "views_check: FAIL typical early liberty: 1 of [0-9]+ clock-to-output arcs later than in the late model" || failures=$((failures + 1))

rm -rf "$work/views"
exit $failures
