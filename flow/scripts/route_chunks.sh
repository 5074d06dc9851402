#!/bin/bash
# -----------------------------------------------------------------------------
# route_chunks.sh
# The detailed route in chunks that each write a database
# -----------------------------------------------------------------------------
# Run as: route_chunks.sh HASH RESULTS CHUNKS MINUTES STEPS ORFS-COMMAND...
#
# HASH is the route stage's input hash, RESULTS its results folder, CHUNKS
# the most chunks to run, MINUTES the time after which a chunk ends with its
# current step, STEPS the most router steps in a chunk after its first, and
# the rest the ORFS make command that runs a script. route_chunk.tcl says
# what the steps are.
# Starting the router's schedule again in a later chunk, as this stage first
# did, reroutes every net at iteration 0: on the platform's gcd example such
# chunks of iterations 0 and 1 left the violations where they were.
#
# route_chunks.state holds the hash and the last chunk written. A run with
# the same hash goes on from that chunk, so that a stopped route resumes
# where its last chunk ended; any other hash starts again from the global
# route. Chunks stop when one leaves no violation or at CHUNKS; the stage
# then ends with antenna repair (route_chunk.tcl with ROUTE_CHUNK_END).

set -o pipefail
hash=$1 results=$2 chunks=$3 minutes=$4 steps=$5
shift 5
state=$results/route_chunks.state
script=$(dirname "$0")/route_chunk.tcl

last=0
input=5_1_grt.odb
if [ -f "$state" ] && [ "$(sed -n 1p "$state")" = "$hash" ]; then
  last=$(sed -n 2p "$state")
  input=5_2_chunk_$last.odb
  test -f "$results/$input" || { echo "route_chunks: $input is missing"; exit 1; }
  echo "route_chunks: going on from chunk $last ($(cat "$results/$input.violations") violations)"
fi

while [ "$last" -lt "$chunks" ]; do
  if [ "$last" -gt 0 ] && [ "$(cat "$results/5_2_chunk_$last.odb.violations")" = 0 ]; then
    break
  fi
  next=$((last + 1))
  if [ "$last" -eq 0 ]; then
    step0=first
  else
    step0=$(cat "$results/5_2_chunk_$last.odb.steps") || exit 1
  fi
  rm -f "$results/5_2_chunk_$next.odb" "$results/5_2_chunk_$next.odb.violations" \
    "$results/5_2_chunk_$next.odb.steps"
  "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_2_chunk_$next \
    ROUTE_CHUNK_IN="$input" ROUTE_CHUNK_OUT=5_2_chunk_$next.odb \
    ROUTE_CHUNK_STEP0="$step0" ROUTE_CHUNK_MINUTES="$minutes" ROUTE_CHUNK_MAX_STEPS="$steps" || exit 1
  test -f "$results/5_2_chunk_$next.odb.violations" -a -f "$results/5_2_chunk_$next.odb.steps" || { echo "route_chunks: chunk $next wrote no result"; exit 1; }
  printf '%s\n%s\n' "$hash" "$next" > "$state"
  echo "route_chunks: chunk $next left $(cat "$results/5_2_chunk_$next.odb.violations") violations"
  last=$next
  input=5_2_chunk_$next.odb
done

rm -f "$results/5_2_route.odb"
"$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_2_route ROUTE_CHUNK_IN="$input" ROUTE_CHUNK_END=1 \
  ROUTE_CHUNK_LEFT="$(cat "$results/$input.violations")" || exit 1
test -f "$results/5_2_route.odb" || { echo "route_chunks: the route's end wrote no 5_2_route.odb"; exit 1; }
