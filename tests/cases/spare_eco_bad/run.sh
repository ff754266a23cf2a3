#!/usr/bin/env bash
# Usage: run.sh ECO-DATABASE [WORK]
# The spare check must pass with the ECO's table and fail with a table that leaves one used cell
# out, naming that cell.
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} ]] || { echo "spare eco bad: FAIL usage: run.sh ECO-DATABASE [WORK]"; exit 1; }
work=${2:-build/ci/spare_eco_bad}
mkdir -p "$work"
table=eco/swap_hold_spares.txt
left_out=$(grep -v '^#' "$table" | tail -1 | cut -d' ' -f1)
grep -v "^$left_out " "$table" > "$work/table.txt"

bash scripts/spare_check.sh "$1" "$table" > "$work/good.log" 2>&1 \
    || { tail -5 "$work/good.log"; echo "spare eco bad: FAIL the check fails with the ECO's own table"; exit 1; }
if bash scripts/spare_check.sh "$1" "$work/table.txt" > "$work/bad.log" 2>&1; then
    echo "spare eco bad: FAIL the check passed with $left_out left out of the table"
    exit 1
fi
grep -q "spare check: $left_out/" "$work/bad.log" \
    || { tail -5 "$work/bad.log"; echo "spare eco bad: FAIL the check did not name $left_out"; exit 1; }
grep "spare check: $left_out/\|FAIL" "$work/bad.log"
echo "spare eco bad: PASS (the check failed on $left_out, left out of the table)"
