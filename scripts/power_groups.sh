#!/usr/bin/env bash
set -uo pipefail
if [[ $# -ne 3 ]]; then
    echo "power groups: FAIL usage: scripts/power_groups.sh DATABASE INSTANCES_TSV REPORT_JSON"
    exit 1
fi
database=$(realpath -m "$1")
table=$(realpath -m "$2")
report=$(realpath -m "$3")
cd "$(dirname "$0")/.."
# The [power] table with macro_mw lies in the settings that both configurations include.
toml=$(realpath -m "${POWER_TOML:-signoff/axc_common.toml}")
for file in "$database" "$table" "$report" "$toml"; do
    [[ -f $file ]] || { echo "power groups: FAIL no file $file"; exit 1; }
done

# A crash or an error in the script leaves no DONE line, so it fails.
log=$(mktemp)
POWER_DB=$database POWER_TABLE=$table POWER_REPORT=$report POWER_TOML=$toml \
    AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_splash -threads "${NUM_CORES:-4}" flow/power_groups.tcl > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1140\]' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "power groups: DONE" ]]
