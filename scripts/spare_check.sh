#!/usr/bin/env bash
# It passes only on the script's PASS line, so a crash or a Tcl error fails.
# Usage: spare_check.sh DATABASE [USED-TABLE]
set -uo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 1 || $# -eq 2 ]] || { echo "usage: spare_check.sh DATABASE [USED-TABLE]"; exit 2; }
used=""
if [[ $# -eq 2 ]]; then
    [[ -f $2 ]] || { echo "spare check: FAIL no table $2"; exit 1; }
    used=$(realpath "$2")
fi
[[ -f $1 ]] || { echo "spare check: FAIL no database $1"; exit 1; }
log=$(mktemp)
SPARE_DB=$(realpath "$1") SPARE_USED=$used AXC_ROOT=$PWD openroad -exit -no_splash -threads 1 flow/spare_check.tcl > "$log" 2>&1
status=$?
grep -v '^\[INFO ODB' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "spare check: PASS" ]]
