#!/bin/bash
# -----------------------------------------------------------------------------
# drt1231_retry.sh
# The ECO route's DRT-1231 retry on a planted case
# -----------------------------------------------------------------------------

# Usage: drt1231_retry.sh WORK
# Routes the platform's gcd example in WORK, plants DRT-1231 on its routed
# database (drt1231_plant.tcl) and puts that database in the place of
# 5_4_eco_unrouted.odb. eco_loop.sh's route_step then runs eco.tcl's route
# step on it, both read from their files unchanged. The first session must
# stop with FLW 987 and list the planted pin's net, and the second must end
# with 0 violations and every net routed.
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
plant=$project/scripts/analysis/drt1231_plant.tcl
results=$work/results/asap7/gcd/base
logs=$work/logs/asap7/gcd/base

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

# Plant
rm -f "$results/drt1231.pin" "$results/drt1231.net" "$results/drt1231_planted.odb"
"${orfs[@]}" run RUN_SCRIPT="$plant" RUN_LOG_NAME_STEM=drt1231_plant DRT1231_STEP=plant
pin=$(cat "$results/drt1231.pin")
net=$(cat "$results/drt1231.net")

# The results folder as the ECO's repair step leaves it
cp "$results/drt1231_planted.odb" "$results/5_4_eco_unrouted.odb"
cp "$results/5_route.sdc" "$results/5_4_eco_unrouted.sdc"
rm -f "$results/5_4_eco_retry.nets" "$results/5_4_eco_passes.log" "$results/5_5_eco.odb" \
  "$logs"/5_4_eco_route_1_*.log "$logs/drt1231_check.log" "$work/reports/asap7/gcd/base/5_4_eco_drc.rpt"

# eco_loop.sh's own route_step and log, taken from the file
eval "$(sed -n -e '/^route_step() {$/,/^}$/p' -e '/^log() {$/,/^}$/p' "$project/flow/scripts/eco_loop.sh")"
if ! declare -F route_step >/dev/null || ! declare -F log >/dev/null; then
  echo "drt1231_retry: no route_step or log in eco_loop.sh"
  exit 1
fi

# eco_loop.sh runs with set -u only, and route_step counts a missing list
# through a failing pipe.
extra=()
set +e
( set +o pipefail; route_step 5_4_eco_route_1 "${orfs[@]}" run RUN_SCRIPT="$project/flow/scripts/eco.tcl" )
routed=$?
set -e

# Check of the routed database in a session of its own
if [ "$routed" -eq 0 ]; then
  "${orfs[@]}" run RUN_SCRIPT="$plant" RUN_LOG_NAME_STEM=drt1231_check DRT1231_STEP=check || true
fi

# Evidence from the logs
first=$logs/5_4_eco_route_1_1.log
second=$logs/5_4_eco_route_1_2.log
status=0
expect() {
  if ! grep -qF "$2" "$1" 2>/dev/null; then
    echo "drt1231_retry: missing from $1: $2"
    status=1
  fi
}
expect "$first" "[ERROR DRT-1231] Pin $pin does not have access point"
expect "$first" "[ERROR FLW-0987] ECO route: DRT-1231 at $pin; $net is listed for the next route session"
expect "$results/5_4_eco_passes.log" "route attempt 1 stopped on DRT-1231: $net listed, route again"
expect "$second" "[WARNING FLW-0909] ECO route: wires of $net destroyed after DRT-1231"
expect "$logs/drt1231_check.log" "[INFO FLW-0927] DRT-1231 retry: 0 violations, net $net and every other net routed"
if [ "$(cat "$results/5_4_eco_retry.nets" 2>/dev/null)" != "$net" ]; then
  echo "drt1231_retry: 5_4_eco_retry.nets does not hold exactly $net"
  status=1
fi
if grep -qF "[ERROR DRT-1231]" "$second" 2>/dev/null; then
  echo "drt1231_retry: DRT-1231 again in $second"
  status=1
fi
last=$(grep -F "[INFO FLW-0980]" "$second" 2>/dev/null | tail -1 || true)
if [[ "$last" != *", 0 violations" ]]; then
  echo "drt1231_retry: the second route session did not end with 0 violations (${last:-no FLW 980 line})"
  status=1
fi
if [ "$routed" -ne 0 ] || [ -e "$logs/5_4_eco_route_1_3.log" ]; then
  echo "drt1231_retry: route_step did not finish in two sessions"
  status=1
fi
for file in "$first" "$second" "$logs/drt1231_check.log"; do
  grep -E "DRT-1231|FLW-09(09|19|2[678]|8[0-9]|90|74)" "$file" 2>/dev/null || true
done
cat "$results/5_4_eco_passes.log" 2>/dev/null || true
if [ "$status" -eq 0 ]; then
  echo "drt1231_retry: PASS ($pin, $net)"
else
  echo "drt1231_retry: FAIL"
fi
exit "$status"
