#!/usr/bin/env bash
# Usage: tree.sh BUILD (a build with the final database and sign-off's SS.spef)
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=$(realpath -m "${1:-}")
database=$build/flow/results/asap7/axc/eco/6_final.odb
spef=$build/signoff/axc/parasitics/SS.spef
[[ -f $database && -f $spef ]] || { echo "unclocked bad: FAIL no final database or SS.spef in ${1:-}"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export AXC_ROOT=$PWD

# Three spare modules are added, so that the report meets spare flops in any database.
UNCLOCKED_GOOD=$database UNCLOCKED_BAD=$work/bad.odb UNCLOCKED_SPARES=3 \
    openroad -exit -no_splash -threads 1 tests/cases/unclocked_bad/make_bad.tcl > "$work/make.log" 2>&1
cut=$(sed -n 's/^unclocked bad: clock of \(.*\) cut$/\1/p' "$work/make.log")
[[ -n $cut && -f $work/bad.odb ]] || { cat "$work/make.log"; echo "unclocked bad: FAIL no bad copy"; exit 1; }
echo "unclocked bad: clock of $cut cut, 3 spare modules added"

# The report must fail on that pin and list no spare flop.
if bash scripts/clock_report.sh "$work/bad.odb" "$spef" slow > "$work/report.log" 2>&1; then
    echo "unclocked bad: FAIL the clock report passed"
    exit 1
fi
grep '^clock report: FAIL\|spare flops' "$work/report.log"
grep -qxF "clock report: FAIL $cut/CLK has no clock arrival" "$work/report.log" \
    || { echo "unclocked bad: FAIL not the expected failure"; exit 1; }
if grep -q '^clock report: FAIL spare_' "$work/report.log"; then
    echo "unclocked bad: FAIL a spare flop is reported"
    exit 1
fi
grep -q "^clock report: [1-9][0-9]* spare flops on their own tie left out$" "$work/report.log" \
    || { echo "unclocked bad: FAIL no spare flops left out"; exit 1; }
echo "unclocked bad: PASS (the clock report failed on the cut clock)"
