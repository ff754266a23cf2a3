#!/usr/bin/env bash
# Clock tree report (flow/clock_report.tcl) of a database, with its SPEF when one is given.
# It passes only when the report ends with its PASS line, so a crash or an error in the script fails.
# Usage: clock_report.sh DATABASE [SPEF [CORNER]]
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "clock report: FAIL no database ${1:-}"; exit 1; }
log=$(mktemp)
CLOCK_DB=$1 CLOCK_SPEF=${2:-} CLOCK_CORNER=${3:-slow} AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-4}" flow/clock_report.tcl > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1140\]' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "clock report: PASS" ]]
