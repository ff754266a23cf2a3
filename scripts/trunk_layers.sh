#!/usr/bin/env bash
# Usage: trunk_layers.sh DATABASE
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "trunk layers: FAIL no database ${1:-} (usage: trunk_layers.sh DATABASE)"; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tech_lef=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" print-TECH_LEF 2>/dev/null \
    | sed -n 's/^TECH_LEF: *//p' | sed 's/ *$//')
[[ -f $tech_lef ]] || { echo "trunk layers: FAIL the flow gives no technology LEF"; exit 1; }

# The verdict is the last line, so a crash or a Tcl error fails as well.
log=$(mktemp)
TRUNK_LAYERS_DB=$1 TRUNK_LAYERS_TECH_LEF=$tech_lef \
    openroad -exit -no_splash -threads 1 flow/trunk_layers.tcl > "$log" 2>&1
status=$?
grep '^trunk layers\|^\[ERROR\|^Error' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "trunk layers: PASS" ]] || { [[ $verdict == "trunk layers: FAIL"* ]] || echo "trunk layers: FAIL"; exit 1; }
