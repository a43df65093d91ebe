#!/bin/sh
# An ECO pass's detailed route: eco/route_incremental.tcl in a fresh session a round, until a
# round routes (exit 0) or ROUTE_ROUNDS rounds have stopped at DRT-1231 (exit 3 names the net).
# usage: eco/route_rounds.sh OPENROAD-COMMAND...   (environment: BUILD, ROUTE_STAGE, ROUTE_ROUNDS, the flow's own)
set -u
rounds=${ROUTE_ROUNDS:-4}
stage=$ROUTE_STAGE
rm -f "$BUILD/eco/${stage}_route_extra_nets.txt" "$BUILD/eco/${stage}_routed.odb"
round=1
while :; do
  log=$BUILD/logs/${stage}_route_$round.log
  ROUTE_ROUND=$round "$@" eco/route_incremental.tcl > "$log" 2>&1
  status=$?
  grep '^route_incremental:' "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ] || [ $round -ge "$rounds" ]; then
    tail -n 20 "$log"
    echo "route_rounds: FAIL round $round ended with status $status"
    exit 1
  fi
  round=$((round + 1))
done
