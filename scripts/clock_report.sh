#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "clock report: FAIL no database ${1:-} (usage: clock_report.sh DATABASE [SPEF [slow|fast]])"; exit 1; }
[[ -z ${2:-} || -f $2 ]] || { echo "clock report: FAIL no SPEF $2"; exit 1; }

# The verdict is the last line, so a crash or a Tcl error fails as well.
log=$(mktemp)
CLOCK_DB=$1 CLOCK_SPEF=${2:-} CLOCK_CORNER=${3:-slow} AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-4}" flow/clock_report.tcl > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1140\]' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "clock report: PASS" ]]
