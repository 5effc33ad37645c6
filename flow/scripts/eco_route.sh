#!/bin/bash
# ECO route of a level's repaired layout, in a session of its own for each
# start: eco_route.sh BUILD_FOLDER ROUTE_SCRIPT
set -u
build=$1
route_script=$2
input=$build/5_1_eco_repair.odb
retry=$build/5_1_eco_retry.odb
log=$build/logs/5_1_eco_route.log
max_starts=6

rm -f "$build/5_1_eco.odb" "$retry" "$log".*
for start in $(seq 1 $max_starts); do
  ECO_ROUTE_DB=$input ECO_ROUTE_TRIES=$start openroad -no_init -exit "$route_script" > "$log.$start" 2>&1
  status=$?
  grep "FLOW-CHECK\|^eco:" "$log.$start"
  if [ $status -eq 0 ] && [ -f "$build/5_1_eco.odb" ]; then
    exit 0
  fi

  # The router stops at the first pin without access point, and names it
  # only in its log.
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log.$start" | tail -1)
  if [ -z "$pin" ]; then
    grep "ERROR\|Error" "$log.$start" | tail -30
    echo "eco route: start $start stopped, and not at a pin without access point"
    exit 1
  fi
  echo "eco route: start $start stopped at $pin without access point"
  ECO_ROUTE_DB=$input ECO_RETRY_DB=$retry.new ECO_PIN=$pin \
    openroad -no_init -exit flow/scripts/eco_unroute.tcl > "$log.$start.unroute" 2>&1 \
    || { tail -20 "$log.$start.unroute"; exit 1; }
  mv "$retry.new" "$retry"
  input=$retry
done
echo "eco route: no route after $max_starts starts"
exit 1
