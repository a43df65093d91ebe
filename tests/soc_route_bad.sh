#!/bin/bash
# the top-level route test must fail on an abstract with a pin or a strap that the SoC can't use
set -u
name=${VIEW_NAME:-vps}
views=${VIEW_DIR:-${VIEW_BUILD:-${BUILD:-build/vps}}/views}
work=${VIEW_BUILD:-${BUILD:-build/vps}}/tests/soc_route
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
if [ ! -f "$views/$name.lef" ]; then
  echo "FAIL no abstract in $views (make views-one first)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

run_case() {
  label=$1
  shift
  mkdir -p "$work/$label"
  SOC_ABSTRACT=$work/$label.lef SOC_ROUTE_DIR=$work/$label timeout 900 $openroad scripts/soc_route_test.tcl > "$work/$label.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $label: the test passed"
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

# first signal pin and first VDD strap of the abstract
pin=$(awk '/^  PIN / { pin = $2 } /USE SIGNAL/ { print pin; exit }' "$views/$name.lef")
read -r pin_layer pin_rect <<< "$(awk -v pin="$pin" '
  $1 == "PIN" { inside = ($2 == pin) }
  inside && $1 == "LAYER" { layer = $2 }
  inside && $1 == "RECT" { print layer, $2, $3, $4, $5; exit }' "$views/$name.lef")"
strap=$(awk '
  $1 == "PIN" { inside = ($2 == "VDD") }
  inside && $1 == "LAYER" { layer = $2 }
  inside && $1 == "RECT" && layer == "M9" { print $2, $3, $4, $5; exit }' "$views/$name.lef")
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$views/$name.lef")
if [ -z "$pin" ] || [ -z "$pin_rect" ] || [ -z "$strap" ] || [ -z "$size" ]; then
  echo "FAIL no signal pin, VDD strap or size found in $views/$name.lef"
  exit 1
fi

# add one rectangle under a layer of the abstract's obstructions
obstruct() {
  awk -v layer="$1" -v rect="$2" '
    { print }
    $1 == "OBS" { obstruction = 1 }
    obstruction && $1 == "LAYER" && $2 == layer && !done { print "     RECT  " rect " ;"; done = 1 }'
}

pin_pattern=$(printf '%s' "$pin" | sed 's/[][\.*^$]/\\&/g')
failures=0

# the obstruction put back over the first signal pin, which the router can't reach then
obstruct "$pin_layer" "$pin_rect" < "$views/$name.lef" > "$work/covered.lef"
run_case covered "No access point for u_block/$pin_pattern" || failures=$((failures + 1))

# The obstruction put back over the first signal pin with its clearance inside the block, as in an
# abstract obstructed over the whole die, and over the first VDD strap. The router reaches the pin across
# the obstruction's edge without a violation, so the test's own clearance checks must catch both.
buried=$(echo "$pin_rect $size" | awk '{
  x0 = $1 - 0.072; y0 = $2 - 0.072; x1 = $3 + 0.072; y1 = $4 + 0.072
  printf "%.3f %.3f %.3f %.3f", (x0 < 0) ? 0 : x0, (y0 < 0) ? 0 : y0, (x1 > $5) ? $5 : x1, (y1 > $6) ? $6 : y1 }')
obstruct "$pin_layer" "$buried" < "$views/$name.lef" | obstruct M9 "$strap" > "$work/buried.lef"
run_case buried "soc_route: $pin_pattern: $pin_layer wire .* within [0-9]+ of the obstruction" \
  "soc_route: FAIL [0-9]+ signal nets with wire over or next to an obstruction" \
  "soc_route: FAIL VDD: [0-9]+ vias onto its M9 straps, 0 onto the other supply's, [1-9][0-9]* next to an obstruction" \
  || failures=$((failures + 1))

# an obstruction over the first signal pin that reaches 1 um past the block's edge
blocked=$(echo "$pin_rect $size" | awk '{
  x0 = $1; y0 = $2; x1 = $3; y1 = $4
  x0 = (x0 == 0) ? -1 : x0 - 0.2; y0 = (y0 == 0) ? -1 : y0 - 0.2
  x1 = (x1 == $5) ? x1 + 1 : x1 + 0.2; y1 = (y1 == $6) ? y1 + 1 : y1 + 0.2
  printf "%.3f %.3f %.3f %.3f", x0, y0, x1, y1 }')
obstruct "$pin_layer" "$blocked" < "$views/$name.lef" > "$work/blocked.lef"
run_case blocked "No access point for u_block/$pin_pattern" || failures=$((failures + 1))

exit $failures
