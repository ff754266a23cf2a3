#!/usr/bin/env bash
# Usage: eco_paths.sh DATABASE PARASITICS-FOLDER
# Slack of the release 1.5 ECO's paths at both corners in both modes; the hold limit is sign-off's
# 6 ps. It passes only on every session's PASS line, so a crash or a Tcl error fails.
set -uo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 2 && -f $1 ]] || { echo "eco paths: FAIL usage: eco_paths.sh DATABASE PARASITICS-FOLDER"; exit 1; }
status=0
for corner in slow fast; do
    spef=$2/$([[ $corner == slow ]] && echo SS || echo FF).spef
    [[ -f $spef ]] || { echo "eco paths: FAIL no extraction $spef"; exit 1; }
    for mode in func shift; do
        log=$(mktemp)
        PATHS_DB=$(realpath "$1") PATHS_SPEF=$(realpath "$spef") PATHS_CORNER=$corner PATHS_MODE=$mode \
            PATHS_HOLD_PS=${PATHS_HOLD_PS:-6.0} AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
            openroad -exit -no_splash -threads 2 flow/eco_paths.tcl > "$log" 2>&1
        result=$?
        grep '^eco paths: \|^Error' "$log"
        if [[ $result -ne 0 || $(tail -1 "$log") != "eco paths: PASS" ]]; then
            echo "eco paths: FAIL $corner $mode session ended without its PASS line"
            status=1
        fi
        rm -f "$log"
    done
done
exit $status
