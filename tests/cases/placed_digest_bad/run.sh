#!/usr/bin/env bash
# Usage: run.sh DATABASE RECORD [WORK]
# DATABASE must match RECORD; the copy with one filler moved must not, and the check must name it.
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ $# -ge 2 && -f $1 && -f $2 ]] || { echo "placed digest bad: FAIL usage: run.sh DATABASE RECORD [WORK]"; exit 1; }
database=$(realpath "$1")
record=$2
work=$(realpath -m "${3:-build/ci/placed_digest_bad}")
mkdir -p "$work"
rm -f "$work/moved.odb"

bash scripts/placed_digest.sh --check "$database" "$record" > "$work/good.log" 2>&1 \
    || { cat "$work/good.log"; echo "placed digest bad: FAIL the database itself does not match"; exit 1; }

MOVE_CELL_DB=$database MOVE_CELL_OUT=$work/moved.odb \
    openroad -exit -no_splash -threads 1 tests/cases/placed_digest_bad/move_cell.tcl > "$work/move.log" 2>&1
moved=$(grep '^move cell: ' "$work/move.log")
[[ -f $work/moved.odb && -n $moved ]] || { tail -5 "$work/move.log"; echo "placed digest bad: FAIL no moved copy"; exit 1; }
echo "$moved"

if bash scripts/placed_digest.sh --check "$work/moved.odb" "$record" "$database" > "$work/moved.log" 2>&1; then
    cat "$work/moved.log"
    echo "placed digest bad: FAIL the check passed a moved cell"
    exit 1
fi
cat "$work/moved.log"

# The moved filler must be named with its old and new place.
read -r name master x y orient arrow new_x new_y <<< "${moved#move cell: }"
grep -qF -- "- $name $master $x $y $orient" "$work/moved.log" \
    && grep -qF -- "+ $name $master $new_x $new_y $orient" "$work/moved.log" \
    || { echo "placed digest bad: FAIL the check did not name $name"; exit 1; }
echo "placed digest bad: PASS (the check failed on $name moved one site)"
