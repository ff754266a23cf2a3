#!/usr/bin/env bash
# Usage: stitch.sh DATABASE (a database from before scan stitching, 3_2_place_iop.odb)
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} ]] || { echo "unclocked bad: FAIL no database ${1:-}"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export AXC_ROOT=$PWD

UNCLOCKED_GOOD=$(realpath "$1") UNCLOCKED_BAD=$work/bad.odb UNCLOCKED_SPARES=0 \
    openroad -exit -no_splash -threads 1 tests/cases/unclocked_bad/make_bad.tcl > "$work/make.log" 2>&1
cut=$(sed -n 's/^unclocked bad: clock of \(.*\) cut$/\1/p' "$work/make.log")
[[ -n $cut && -f $work/bad.odb ]] || { cat "$work/make.log"; echo "unclocked bad: FAIL no bad copy"; exit 1; }
echo "unclocked bad: clock of $cut cut"

# The stitch must stop on that flop.
if UNCLOCKED_BAD=$work/bad.odb UNCLOCKED_WORK=$work openroad -exit -no_splash -threads 1 \
    tests/cases/unclocked_bad/stitch.tcl > "$work/stitch.log" 2>&1; then
    echo "unclocked bad: FAIL the scan stitch went through"
    exit 1
fi
grep 'scan stitch' "$work/stitch.log"
grep -q "scan stitch: 1 scan flops without a clock, first $cut" "$work/stitch.log" \
    || { echo "unclocked bad: FAIL the scan stitch did not stop on the cut clock"; exit 1; }
echo "unclocked bad: PASS (the scan stitch stopped on the cut clock)"
