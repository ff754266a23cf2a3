#!/usr/bin/env bash
# Clock trunk trace (flow/trunk_trace.tcl): arrivals along the trunk and below each tap, at one
# corner, with placement estimates or with the SPEF given. Usage: trunk_trace.sh DATABASE [SPEF] [slow|fast]
set -uo pipefail
cd "$(dirname "$0")/.."
[[ -f ${1:-} ]] || { echo "trunk trace: FAIL no database ${1:-}"; exit 1; }
[[ -z ${2:-} || -f $2 ]] || { echo "trunk trace: FAIL no SPEF $2"; exit 1; }

# The summary is the last line, so a crash or a Tcl error fails as well.
log=$(mktemp)
TRACE_NDR=${TRACE_NDR:-} TRACE_DB=$1 TRACE_SPEF=${2:-} TRACE_CORNER=${3:-slow} AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-4}" flow/trunk_trace.tcl > "$log" 2>&1
status=$?
grep '^trunk trace\|^\[ERROR\|^Error' "$log"
last=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $last == "trunk trace: registers on clk"* ]] || { echo "trunk trace: FAIL"; exit 1; }
