#!/usr/bin/env bash
# It passes only on the script's PASS line, so a crash or a Tcl error fails.
# Usage: pin_order.sh DATABASE TABLE RUN
set -uo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 3 ]] || { echo "usage: pin_order.sh DATABASE TABLE RUN"; exit 2; }
[[ -f $1 ]] || { echo "pin order: FAIL no database $1"; exit 1; }
log=$(mktemp)
PIN_ORDER_DB=$(realpath "$1") PIN_ORDER_SOURCE=$1 PIN_ORDER_TABLE=$(realpath -m "$2") PIN_ORDER_RUN=$3 \
    openroad -exit -no_splash -threads 1 flow/pin_order.tcl > "$log" 2>&1
status=$?
grep -v '^\[INFO ODB' "$log"
verdict=$(tail -1 "$log")
rm -f "$log"
[[ $status -eq 0 && $verdict == "pin order: PASS" ]]
