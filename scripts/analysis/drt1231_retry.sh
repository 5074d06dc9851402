#!/bin/bash
# -----------------------------------------------------------------------------
# drt1231_retry.sh
# The ECO route's DRT-1231 retry on a planted case
# -----------------------------------------------------------------------------

# Usage: drt1231_retry.sh WORK
# Routes the platform's gcd example in WORK, plants DRT-1231 on its routed
# database and runs eco.tcl's route_retrying on it (drt1231_plant.tcl). It
# fails unless the retry's log holds the router's DRT-1231 on the planted
# pin, the retry's FLW 987 warning for it and a route that ends clean.
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
script=$project/scripts/analysis/drt1231_plant.tcl
results=$work/results/asap7/gcd/base
log=$work/logs/asap7/gcd/base/drt1231_retry.log

# The block's own detailed route may share the machine and peaks near 35 GB,
# so this one starts only with 6 GB free.
available=$(free -g | awk '/^Mem:/ { print $7 }')
if [ "$available" -lt 6 ]; then
  echo "drt1231_retry: only $available GB available, 6 GB needed"
  exit 1
fi

orfs=(make --no-print-directory -f /opt/orfs/flow/Makefile
      DESIGN_CONFIG=/opt/orfs/flow/designs/asap7/gcd/config.mk
      WORK_HOME="$work" NUM_CORES=3)
cd "$work"

# Routed gcd
"${orfs[@]}" route

# Plant and retry, each in a session of its own as in the ECO
rm -f "$results/drt1231.pin" "$results/drt1231_planted.odb" "$results/drt1231_routed.odb" "$log"
"${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=drt1231_plant DRT1231_STEP=plant
"${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=drt1231_retry DRT1231_STEP=retry \
  ECO_SCRIPT="$project/flow/scripts/eco.tcl"

# Evidence from the retry's log
pin=$(cat "$results/drt1231.pin")
status=0
for line in "[ERROR DRT-1231] Pin $pin does not have access point" \
            "[WARNING FLW-0987] ECO route: DRT-1231 at $pin, attempt 1;" \
            "[INFO FLW-0927] DRT-1231 retry: route ended with 0 violations"; do
  if ! grep -qF "$line" "$log"; then
    echo "drt1231_retry: missing from $log: $line"
    status=1
  fi
done
grep -E "DRT-1231|FLW-098[07]|FLW-092[678]" "$log" || true
[ -f "$results/drt1231_routed.odb" ] || { echo "drt1231_retry: no routed database"; status=1; }
if [ "$status" -eq 0 ]; then
  echo "drt1231_retry: PASS ($pin)"
else
  echo "drt1231_retry: FAIL"
fi
exit "$status"
