#!/usr/bin/env bash
# Usage: run.sh LEF LIST WORK-FOLDER
# The pin comparison must pass on LEF against LIST, and fail on a copy with pin clk moved up by one
# M4 pitch (48 nm).
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ $# -eq 3 && -f $1 && -f $2 ]] || { echo "usage: run.sh LEF LIST WORK-FOLDER"; exit 2; }
lef=$1
list=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

if ! python3 scripts/lef_pins.py "$lef" --check "$list" > "$work/good.out" 2>&1; then
    cat "$work/good.out"
    echo "lef pins bad: FAIL the comparison fails on the unchanged LEF"
    exit 1
fi

# MOVED PIN
awk '$1 == "PIN" { pin = $2 }
    pin == "clk" && $1 == "RECT" && !moved { $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); moved = 1; $0 = "        " $0 }
    { print }
    END { if (!moved) exit 1 }' "$lef" > "$work/moved.lef" || { echo "lef pins bad: FAIL no rectangle of pin clk in $lef"; exit 1; }
if python3 scripts/lef_pins.py "$work/moved.lef" --check "$list" > "$work/moved.out" 2>&1; then
    echo "lef pins bad: FAIL the comparison passed a LEF with pin clk moved"
    exit 1
fi
if ! grep -q "^lef pins: only in .* clk INPUT SIGNAL M4" "$work/moved.out"; then
    cat "$work/moved.out"
    echo "lef pins bad: FAIL the comparison failed without naming pin clk"
    exit 1
fi
grep '^lef pins' "$work/moved.out"
echo "lef pins bad: PASS (the moved pin fails the comparison)"
