#!/usr/bin/env bash
# Hold buffers of a database by path class (flow/hold_classes.tcl).
# It passes only when the report ends with its PASS line, so a crash or an error in the script fails.
# Usage: hold_classes.sh DATABASE
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "hold classes: FAIL no database ${1:-}"; exit 1; }
log=$(mktemp)
HOLD_DB=$1 AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-2}" flow/hold_classes.tcl > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1140\]' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "hold classes: PASS" ]]
