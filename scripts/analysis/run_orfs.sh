#!/bin/bash
# -----------------------------------------------------------------------------
# run_orfs.sh
# One analysis script under ORFS's run target
# -----------------------------------------------------------------------------

# Usage: run_orfs.sh WORK_HOME SCRIPT LOG_STEM [NAME=VALUE ...]
# WORK_HOME holds results/asap7/maracayo_ckc/base with the stage databases
# (links are enough) and the floorplan size file, so that no build folder is
# written. Four threads, since a route may share the machine.
set -e
project=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
script=$2
stem=$3
shift 3
cd "$work"
make --no-print-directory -f /opt/orfs/flow/Makefile \
  DESIGN_CONFIG="$project/flow/config.mk" WORK_HOME="$work" NUM_CORES=4 \
  FLOW_SDC="$project/flow/constraints/maracayo_ckc_func.sdc" \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
  run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$stem" "$@"
