#!/usr/bin/env bash
# Usage: run.sh DATABASE WORK-FOLDER
# DATABASE is a routed release database such as the eco variant's 6_final.odb; it is only read.
# With ECO_ROUTE_TEST_NO_ROUTE=1 the routed case is skipped, and the run then fails as incomplete.
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ $# -eq 2 && -f $1 ]] || { echo "usage: run.sh DATABASE WORK-FOLDER"; exit 2; }
database=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"
failed=0

make_case() {
    ECO_CASE_IN=$database ECO_CASE_SPARE=30 ECO_CASE_DESTROY=$1 ECO_CASE_NETS=$work/nets.txt \
        ECO_CASE_OUT=$work/$2 openroad -exit -no_init -no_splash -threads 1 \
        tests/cases/eco_route/make_case.tcl > "$work/$2.log" 2>&1
    [[ -f $work/$2 ]] || { echo "eco route test: FAIL no case $2 (see $work/$2.log)"; exit 1; }
    grep '^eco case' "$work/$2.log"
}

# Case $1 must fail, with a line matching $2 in its output; the rest are the tool's arguments.
must_fail() {
    local case=$1 expected=$2
    shift 2
    if scripts/eco_route.sh "$@" > "$work/$case.out" 2>&1; then
        echo "eco route test: FAIL $case passed"
        failed=1
    elif ! grep -q "$expected" "$work/$case.out"; then
        echo "eco route test: FAIL $case failed without '$expected' (see $work/$case.out)"
        failed=1
    else
        echo "eco route test: $case fails as it should"
        grep -m 3 "$expected" "$work/$case.out"
    fi
}

# CASE
# Three plain nets next to spare module 30, and its NAND's input A moved from the tie net to a
# fourth net: five changed nets, their wires destroyed.
make_case 1 eco.odb

# ROUTED CASE
if [[ ${ECO_ROUTE_TEST_NO_ROUTE:-0} == 1 ]]; then
    echo "eco route test: routed case NOT RUN"
    failed=1
elif scripts/eco_route.sh "$work/eco.odb" "$work/nets.txt" "$work/routed.odb" "$work/routed" > "$work/routed.out" 2>&1; then
    grep '^eco route' "$work/routed.out"
    echo "eco route test: routed case passes"
else
    grep '^eco route' "$work/routed.out" | tail -20
    echo "eco route test: FAIL routed case"
    failed=1
fi

# KEPT CASE
# The same edit with the old wires kept: the fourth net only gains the NAND's input, so its wire
# stays and only a branch to it is routed; the other four are routed anew. A line of the kept net's
# old routing dropped from the output DEF must fail the comparison.
make_case 0 eco_kept.odb
kept_net=$(sed -n 4p "$work/nets.txt")
if [[ ${ECO_ROUTE_TEST_NO_ROUTE:-0} == 1 ]]; then
    echo "eco route test: kept case NOT RUN"
    failed=1
elif scripts/eco_route.sh "$work/eco_kept.odb" "$work/nets.txt" "$work/kept.odb" "$work/kept" > "$work/kept.out" 2>&1 &&
    grep -q "^eco route: $kept_net, wire kept: branch" "$work/kept.out"; then
    grep '^eco route: .*\(wire kept\|anew\|PASS\)' "$work/kept.out"
    echo "eco route test: kept case passes"
    kept_line=$(awk -v name="$kept_net" '$1 == "-" { net = $2 } net == name && /NEW M/ && !/;$/ { print NR; exit }' "$work/kept/output.def")
    sed "${kept_line}d" "$work/kept/output.def" > "$work/kept_dropped.def"
    if python3 scripts/eco_route_compare.py "$work/nets.txt" "$work/kept/input.def" "$work/kept_dropped.def" \
        "$work/kept/scratch.def" "$work/kept/kept.txt" > "$work/kept_dropped.out" 2>&1; then
        echo "eco route test: FAIL the comparison passed a kept net with a line of its old routing dropped"
        failed=1
    else
        echo "eco route test: comparison fails on a kept net's dropped line as it should"
        grep -m 2 'compare' "$work/kept_dropped.out"
    fi
else
    grep '^eco route' "$work/kept.out" | tail -20
    echo "eco route test: FAIL kept case (no branch for $kept_net, or the route failed)"
    failed=1
fi

# ROUND TRIP
# The same nets on the release database, their own wires kept and no detailed route: the output
# must come back as the input, and the scratch session's held wires must have the input's geometry.
if ECO_ROUTE_DRY_RUN=1 scripts/eco_route.sh "$database" "$work/nets.txt" "$work/round.odb" "$work/round" > "$work/round.out" 2>&1 &&
    cmp -s "$work/round/input.def" "$work/round/output.def"; then
    echo "eco route test: round trip gives the input's DEF back"
else
    echo "eco route test: FAIL round trip (see $work/round.out)"
    failed=1
fi
if "$PYTHON_EXE" tests/cases/eco_route/held_geometry.py "$work/round/input.def" "$work/round/scratch.def" > "$work/held.out" 2>&1; then
    grep '^held geometry: \(M\|PASS\)' "$work/held.out"
else
    grep '^held geometry' "$work/held.out"
    echo "eco route test: FAIL held geometry"
    failed=1
fi

# BAD INPUTS
# Without a router the destroyed nets stay unrouted. With the old wires kept the fourth net misses
# the NAND's input. net9936 of the release database runs 24 nm beside clock_tap_4 on M4, whose rule
# asks 48 nm.
ECO_ROUTE_DRY_RUN=1 must_fail unrouted "is unrouted" "$work/eco.odb" "$work/nets.txt" "$work/unrouted.odb" "$work/unrouted"
ECO_ROUTE_DRY_RUN=1 must_fail open "is open" "$work/eco_kept.odb" "$work/nets.txt" "$work/open.odb" "$work/open"
echo net9936 > "$work/spacing.txt"
ECO_ROUTE_DRY_RUN=1 must_fail spacing "whose rule asks" "$database" "$work/spacing.txt" "$work/spacing.odb" "$work/spacing"

# BAD COMPARISONS
# An unlisted net moved by one unit, a listed net's routing changed against the scratch session's,
# and a held wire dropped from the scratch session.
round=$work/round
awk '$1 == "-" { net = $2 } net == "net9936" && !moved && /NEW M[0-9]+ \( [0-9]+ / {
    match($0, /\( [0-9]+ /)
    $0 = substr($0, 1, RSTART + 1) (substr($0, RSTART + 2, RLENGTH - 3) + 1) substr($0, RSTART + RLENGTH - 1)
    moved = 1
} { print }' "$round/output.def" > "$work/moved.def"
listed_line=$(awk -v name="$(head -1 "$work/nets.txt")" '$1 == "-" && $2 == name { found = 1 } found && /NEW M/ && !/;$/ { print NR; exit }' "$round/output.def")
sed "${listed_line}d" "$round/output.def" > "$work/listed.def"
for case in moved listed; do
    if python3 scripts/eco_route_compare.py "$work/nets.txt" "$round/input.def" "$work/$case.def" "$round/scratch.def" > "$work/$case.out" 2>&1; then
        echo "eco route test: FAIL the comparison passed the $case DEF"
        failed=1
    else
        echo "eco route test: comparison fails on the $case DEF as it should"
        grep -m 2 'compare' "$work/$case.out"
    fi
done
held_line=$(awk '/^SPECIALNETS/ { found = 1 } found && $1 == "-" && $2 == "net9936" { net = 1 } net && /NEW M4/ && !/;$/ { print NR; exit }' "$round/scratch.def")
sed "${held_line}d" "$round/scratch.def" > "$work/dropped.def"
if "$PYTHON_EXE" tests/cases/eco_route/held_geometry.py "$round/input.def" "$work/dropped.def" > "$work/dropped.out" 2>&1; then
    echo "eco route test: FAIL held geometry passed a dropped wire"
    failed=1
else
    echo "eco route test: held geometry fails on a dropped wire as it should"
    grep -v ' xor 0.000000 ' "$work/dropped.out" | grep '^held geometry' | head -3
fi

[[ $failed -eq 0 ]] && echo "eco route test: PASS" || echo "eco route test: FAIL"
[[ $failed -eq 0 ]]
