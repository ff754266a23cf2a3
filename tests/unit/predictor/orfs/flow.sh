#!/bin/bash
# Synthesis and placement of the predictor alone, then the stage report.
# usage: flow.sh VARIANT TAPS [make variables...]
set -euo pipefail

variant=$1
taps=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../../../.." && pwd)
work=$repository/build/predictor/orfs
export TMPDIR=/tmp

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the list goes on the command line.
orfs() {
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$here/config.mk" WORK_HOME="$work" \
    FLOW_VARIANT="$variant" TAPS="$taps" NUM_CORES=2 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*' "$@"
}

orfs place "$@"
orfs run RUN_SCRIPT="$here/report_stages.tcl" STAGE_DB=1_synth.odb STAGE_SDC=1_synth.sdc \
  STAGE_PARASITICS=none RUN_LOG_NAME_STEM=stages_synth "$@"
orfs run RUN_SCRIPT="$here/report_stages.tcl" STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc \
  STAGE_PARASITICS=placement RUN_LOG_NAME_STEM=stages_place "$@"
