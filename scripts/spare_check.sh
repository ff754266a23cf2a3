#!/usr/bin/env bash
# It passes only on the script's PASS line, so a crash or a Tcl error fails.
# Usage: spare_check.sh DATABASE
set -uo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 1 ]] || { echo "usage: spare_check.sh DATABASE"; exit 2; }
[[ -f $1 ]] || { echo "spare check: FAIL no database $1"; exit 1; }
log=$(mktemp)
SPARE_DB=$(realpath "$1") AXC_ROOT=$PWD openroad -exit -no_splash -threads 1 flow/spare_check.tcl > "$log" 2>&1
status=$?
grep -v '^\[INFO ODB' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "spare check: PASS" ]]
