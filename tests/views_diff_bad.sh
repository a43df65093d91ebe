#!/bin/bash
# usage: tests/views_diff_bad.sh VIEW_DIR NAME; scripts/views_diff.py must fail on a copy of the views
# whose abstract has one pin rectangle moved by 1 nm, and pass on an unchanged copy
set -u
views=$1
name=$2
work=${BUILD:-build/vps}/tests/views_diff_bad
rm -rf "$work"
mkdir -p "$work/same" "$work/moved"
for folder in same moved; do
  cp "$views/$name".lef "$views/$name"_*.lib "$work/$folder/" || { echo "views_diff_bad: FAIL no views in $views"; exit 1; }
done
# the first pin rectangle of the copy moves 1 nm up
awk '!done && /^ +RECT / { $3 = sprintf("%.3f", $3 + 0.001); $5 = sprintf("%.3f", $5 + 0.001); done = 1; print "        " $0; next } { print }' \
  "$views/$name.lef" > "$work/moved/$name.lef"
if cmp -s "$views/$name.lef" "$work/moved/$name.lef"; then
  echo "views_diff_bad: FAIL the edit changed nothing"
  exit 1
fi
python3 scripts/views_diff.py "$views" "$name" "$work/same" "$name" > "$work/same.log" 2>&1 \
  || { echo "views_diff_bad: FAIL the unchanged copy does not pass"; tail -n 3 "$work/same.log"; exit 1; }
if python3 scripts/views_diff.py "$views" "$name" "$work/moved" "$name" > "$work/moved.log" 2>&1; then
  echo "views_diff_bad: FAIL the moved pin passed"
  exit 1
fi
grep -m1 "pin .* differs" "$work/moved.log" || { echo "views_diff_bad: FAIL no pin named in the failure"; exit 1; }
echo "views_diff_bad: PASS the comparison fails on a moved pin and passes on an unchanged copy"
