#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_loop.sh
# Timing ECO passes on the routed database
# -----------------------------------------------------------------------------
#
# Usage: eco_loop.sh RESULTS_DIR PASSES COMMAND...
# COMMAND runs eco.tcl through the flow's make and takes ECO_STEP=... and
# RUN_LOG_NAME_STEM=... as further arguments. Each step writes 5_4_eco.step
# last, since the flow's log pipe hides a step's exit status.

set -u
results=$1
passes=$2
shift 2

step() {
  local name=$1 stem=$2
  shift 2
  rm -f "$results/5_4_eco.step"
  "$@" ECO_STEP="$name" RUN_LOG_NAME_STEM="$stem" "${extra[@]}"
  if [ "$(cat "$results/5_4_eco.step" 2>/dev/null)" != "$name" ]; then
    echo "eco_loop: step $name ($stem) did not finish"
    exit 1
  fi
}

# A route that stops on DRT-1231 lists the pin's net in 5_4_eco_retry.nets
# and is run again, which destroys that net's wires too (eco.tcl).
route_step() {
  local stem=$1 attempt listed
  shift
  for attempt in 1 2 3 4 5; do
    listed=$(cat "$results/5_4_eco_retry.nets" 2>/dev/null | wc -l)
    rm -f "$results/5_4_eco.step"
    "$@" ECO_STEP=route RUN_LOG_NAME_STEM="${stem}_$attempt" "${extra[@]}"
    if [ "$(cat "$results/5_4_eco.step" 2>/dev/null)" = route ]; then
      return 0
    fi
    if [ "$(cat "$results/5_4_eco_retry.nets" 2>/dev/null | wc -l)" -le "$listed" ]; then
      echo "eco_loop: step route ($stem, attempt $attempt) did not finish"
      exit 1
    fi
    log "route attempt $attempt stopped on DRT-1231: $(tail -1 "$results/5_4_eco_retry.nets") listed, route again"
  done
  echo "eco_loop: route ($stem) stopped on DRT-1231 in 5 attempts"
  exit 1
}

figure() {
  sed -n "${2}p" "$results/$1"
}

log() {
  echo "eco_loop: $*" | tee -a "$results/5_4_eco_passes.log"
}

rm -f "$results/5_4_eco_passes.log"
extra=()

# Judge
step judge 5_4_eco_judge "$@"
cp "$results/5_4_routed.spef" "$results/5_5_eco.spef"
if [ "$(cat "$results/5_4_eco.decision")" != repair ]; then
  log "judge: kept as routed"
  exit 0
fi

# Passes
margin=3
best=-1000000
for pass in $(seq 1 "$passes"); do
  extra=()
  step vt "5_4_eco_vt_$pass" "$@"
  setup=$(figure 5_4_eco.figures 1)
  hold=$(figure 5_4_eco.figures 2)
  electrical=$(figure 5_4_eco.figures 3)
  log "pass $pass, swaps: setup $setup ps, hold $hold ps, $electrical pins over an electrical limit, $(cat "$results/5_4_eco.decision")"
  if [ "$(cat "$results/5_4_eco.decision")" != repair ]; then
    break
  fi
  # A pass that gains no setup stops the passes, unless a pin is still over
  # an electrical limit, which only a repair mends.
  if [ "$electrical" = 0 ] && awk -v now="$setup" -v best="$best" 'BEGIN { exit !(now <= best + 0.5) }'; then
    log "pass $pass: no gain over the last pass ($best ps), stopped"
    break
  fi
  best=$setup
  if [ "$pass" -eq "$passes" ]; then
    log "pass $pass: last pass, stopped"
    break
  fi

  # The repair's estimate on the global-route parasitics of its changed
  # nets has come out above the extraction after the reroute (r10: -1.3 ps
  # against -32.2 ps). The next repair aims higher by the gap it measured.
  extra=(ECO_SETUP_MARGIN="$margin")
  step repair "5_4_eco_repair_$pass" "$@"
  estimate=$(figure 5_4_eco.estimate 1)
  extra=()
  route_step "5_4_eco_route_$pass" "$@"
  step report "5_4_eco_report_$pass" "$@"
  setup=$(figure 5_4_eco.figures 1)
  hold=$(figure 5_4_eco.figures 2)
  electrical=$(figure 5_4_eco.figures 3)
  gap=$(awk -v e="$estimate" -v s="$setup" 'BEGIN { g = e - s; printf "%.1f", (g > 0 ? g : 0) }')
  log "pass $pass, repair at margin $margin ps: estimate $estimate ps, extracted setup $setup ps, hold $hold ps, $electrical pins over an electrical limit, gap $gap ps"
  margin=$(awk -v g="$gap" 'BEGIN { m = 3 + g; printf "%.1f", (m > 40 ? 40 : m) }')
done

# Final figures
extra=()
step report 5_4_eco_report "$@"
log "final: setup $(figure 5_4_eco.figures 1) ps, hold $(figure 5_4_eco.figures 2) ps, $(figure 5_4_eco.figures 3) pins over an electrical limit"
