#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "gate clock slew: FAIL no database ${1:-} (usage: gate_clock_slew.sh DATABASE TT_SPEF)"; exit 1; }
[[ -f ${2:-} ]] || { echo "gate clock slew: FAIL no SPEF ${2:-}"; exit 1; }

# The verdict is the last line, so a crash or a Tcl error fails as well.
log=$(mktemp)
GATE_DB=$1 GATE_SPEF=$2 AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-4}" flow/gate_clock_slew.tcl > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1140\]' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "gate clock slew: PASS" ]]
