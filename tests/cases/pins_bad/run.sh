#!/usr/bin/env bash
# Usage: run.sh DATABASE
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} ]] || { echo "pins_bad: FAIL no database ${1:-}"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
MOVE_PIN_DB=$(realpath "$1") MOVE_PIN_OUT=$work/moved.odb \
    openroad -exit -no_splash -threads 1 tests/cases/pins_bad/move_pin.tcl > "$work/move.log" 2>&1 \
    || { cat "$work/move.log"; echo "pins_bad: FAIL the pin could not be moved"; exit 1; }
if bash scripts/pin_order.sh "$work/moved.odb" "$work/pins.inc" moved > "$work/check.log"; then
    cat "$work/check.log"
    echo "pins_bad: FAIL the check passed a moved pin"
    exit 1
fi
cat "$work/check.log"
grep '^pin order: FAIL ' "$work/check.log" | diff - tests/cases/pins_bad/expected.txt \
    || { echo "pins_bad: FAIL not the expected failures"; exit 1; }
echo "pins_bad: PASS (the check failed on the moved pin)"
