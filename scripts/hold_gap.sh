#!/usr/bin/env bash
# Usage: hold_gap.sh ESTIMATE_DB FINAL_DB FINAL_SPEF OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}

# INPUTS
if [[ $# -ne 4 ]]; then
    echo "hold gap: FAIL usage: hold_gap.sh ESTIMATE_DB FINAL_DB FINAL_SPEF OUT_DIR"
    exit 1
fi
estimate_db=$(realpath -m "$1")
final_db=$(realpath -m "$2")
final_spef=$(realpath -m "$3")
out=$(realpath -m "$4")
for file in "$estimate_db" "$final_db" "$final_spef"; do
    [[ -f $file ]] || { echo "hold gap: FAIL missing file $file"; exit 1; }
done
command -v openroad >/dev/null || { echo "hold gap: FAIL openroad is not installed"; exit 1; }
[[ -f $flow_home/Makefile ]] || { echo "hold gap: FAIL no flow at $flow_home"; exit 1; }
mkdir -p "$out" || { echo "hold gap: FAIL cannot write $out"; exit 1; }
rm -f "$out"/estimate_* "$out"/extracted_* "$out"/hold_gap.tsv

# A session passes only when its log ends with the line that the script prints last, so that a
# crash or an error in the script fails.
verdict() {
    local log=$1 expected=$2 status=$3
    grep -a '^hold gap: ' "$log"
    local last
    last=$(grep -av '^\[WARNING STA-1140\]' "$log" | tail -1)
    if [[ $status -ne 0 || $last != $expected* ]]; then
        if [[ $last != "hold gap: FAIL"* ]]; then
            echo "hold gap: FAIL $(basename "$log" .log) stopped (exit $status); its log ends:"
            tail -20 "$log"
        fi
        exit 1
    fi
}

# EXTRACTED HOLD AT FF
# Run first, since a bad extraction stops the report before the slower estimate sessions.
for mode in func shift; do
    log=$out/extracted_$mode.log
    HOLD_GAP_STEP=extracted HOLD_GAP_MODE=$mode HOLD_GAP_DB=$final_db HOLD_GAP_SPEF=$final_spef \
        HOLD_GAP_OUT=$out AXC_ROOT=$root FLOW_HOME=$flow_home \
        openroad -exit -no_splash -threads "$threads" flow/hold_gap.tcl > "$log" 2>&1
    verdict "$log" "hold gap: DONE extracted $mode" $?
done

# FLOW ESTIMATE AFTER GLOBAL ROUTE
# The flow's own environment loads both corners as the global-route stage does. Its results folder
# is a scratch one under OUT_DIR, and the database is read where it lies.
for mode in func shift; do
    log=$out/estimate_$mode.log
    HOLD_GAP_STEP=estimate HOLD_GAP_MODE=$mode HOLD_GAP_DB=$estimate_db HOLD_GAP_OUT=$out \
        make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
        WORK_HOME="$out/flow" NUM_CORES="$threads" run RUN_SCRIPT="$root/flow/hold_gap.tcl" \
        RUN_LOG_NAME_STEM="hold_gap_estimate_$mode" > "$log" 2>&1
    verdict "$log" "hold gap: DONE estimate $mode" $?
done

# COMPARISON
margin=$(sed -n 's/^export HOLD_SLACK_MARGIN = *\([0-9.]*\).*/\1/p' flow/config.mk)
[[ -n $margin ]] || { echo "hold gap: FAIL no HOLD_SLACK_MARGIN in flow/config.mk"; exit 1; }
log=$out/compare.log
HOLD_GAP_STEP=compare HOLD_GAP_OUT=$out HOLD_GAP_MARGIN=$margin AXC_ROOT=$root \
    openroad -exit -no_splash -threads 1 flow/hold_gap.tcl > "$log" 2>&1
verdict "$log" "hold gap: PASS" $?
