#!/usr/bin/env bash
# Usage: placed.sh DATABASE (the placed database, 3_3_place_gp.odb)
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} ]] || { echo "unclocked bad: FAIL no database ${1:-}"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export AXC_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

UNCLOCKED_GOOD=$(realpath "$1") UNCLOCKED_BAD=$work/bad.odb UNCLOCKED_DEF=$work/bad.def UNCLOCKED_SPARES=0 \
    openroad -exit -no_splash -threads 1 tests/cases/unclocked_bad/make_bad.tcl > "$work/make.log" 2>&1
cut=$(sed -n 's/^unclocked bad: clock of \(.*\) cut$/\1/p' "$work/make.log")
[[ -n $cut && -f $work/bad.odb ]] || { cat "$work/make.log"; echo "unclocked bad: FAIL no bad copy"; exit 1; }
echo "unclocked bad: clock of $cut cut"

# The bad copy must fail the placement check on that pin, and on the flop's data pins, which have no
# clock to be timed against now. Every spare flop is left out.
if UNCLOCKED_BAD=$work/bad.odb openroad -exit -no_splash -threads 1 tests/cases/unclocked_bad/check_placed.tcl \
    > "$work/check.log" 2>&1; then
    grep '^placement check' "$work/check.log"
    echo "unclocked bad: FAIL the placement check passed"
    exit 1
fi
grep '^placement check' "$work/check.log"
grep -qxF "placement check: unclocked register pin $cut/CLK" "$work/check.log" \
    || { echo "unclocked bad: FAIL not the expected failure"; exit 1; }
grep -qxF "placement check: check_setup reports unconstrained timing" "$work/check.log" \
    || { echo "unclocked bad: FAIL the flop's data pins are not unconstrained"; exit 1; }
grep -q "placement checks: 2 failures" "$work/check.log" \
    || { echo "unclocked bad: FAIL other failures than the cut clock"; exit 1; }
grep -q "^placement check: [1-9][0-9]* spare flops clocked from their own tie$" "$work/check.log" \
    || { echo "unclocked bad: FAIL no spare flops left out"; exit 1; }

# The floorplan check must fail on the same flop alone.
if python3 scripts/check_floorplan.py "$work/bad.def" --global-placement > "$work/floorplan.log" 2>&1; then
    echo "unclocked bad: FAIL the floorplan check passed"
    exit 1
fi
grep 'FAIL\|clocks:' "$work/floorplan.log"
grep -qxF "FAIL  clocks: $cut has no clock net" "$work/floorplan.log" \
    || { echo "unclocked bad: FAIL the floorplan check did not fail on the cut clock"; exit 1; }
[[ $(grep -c FAIL "$work/floorplan.log") -eq 1 ]] \
    || { echo "unclocked bad: FAIL the floorplan check failed on more than the cut clock"; exit 1; }
echo "unclocked bad: PASS (the placement and floorplan checks failed on the cut clock)"
