#!/usr/bin/env bash
# Usage: run.sh DEF WORK-FOLDER
# DEF is a routed DEF with non-default rules, such as the final one of flow variant eco. The check
# must pass on DEF against itself, and fail on a copy with one net rewritten under the default rule,
# on copies without rules and without wiring under a rule as the earlier DEF, and on a missing DEF.
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ $# -eq 2 && -f $1 ]] || { echo "usage: run.sh DEF WORK-FOLDER"; exit 2; }
def=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
failed=0

if python3 scripts/ndr_keep.py "$def" "$def" > "$work/same.out" 2>&1; then
    tail -2 "$work/same.out"
else
    tail -5 "$work/same.out"
    echo "ndr keep bad: FAIL the check fails on a DEF against itself"
    failed=1
fi

# Case $1 must fail with a line matching $2; the rest are the check's arguments.
must_fail() {
    local case=$1 expected=$2
    shift 2
    if python3 scripts/ndr_keep.py "$@" > "$work/$case.out" 2>&1; then
        echo "ndr keep bad: FAIL the $case case passed"
        failed=1
    elif ! grep -q -- "$expected" "$work/$case.out"; then
        tail -5 "$work/$case.out"
        echo "ndr keep bad: FAIL the $case case failed without '$expected'"
        failed=1
    else
        echo "ndr keep bad: the $case case fails as it should"
        grep -e "$expected" -e FAIL "$work/$case.out" | head -3
    fi
}

# DEFAULT RULE
python3 tests/cases/ndr_keep_bad/make_case.py "$def" "$work/default_rule.def" "$work/net.txt" || exit 1
net=$(cat "$work/net.txt")
must_fail default_rule "lost: $net " "$def" "$work/default_rule.def"

# NO RULE, NO WIRING UNDER A RULE, NO INPUT
sed 's/ + NONDEFAULTRULE [^ ;]*//' "$def" > "$work/no_rule.def"
must_fail no_rule "no net with a non-default rule" "$work/no_rule.def" "$def"
sed -E 's/^(\s*(\+ ROUTED|NEW) \S+) ([^T])/\1 TAPER \3/' "$def" > "$work/no_wiring.def"
must_fail no_wiring "no wiring under a non-default rule" "$work/no_wiring.def" "$def"
must_fail missing "cannot read" "$def" "$work/missing.def"

[[ $failed -eq 0 ]] && echo "ndr keep bad: PASS" || echo "ndr keep bad: FAIL"
[[ $failed -eq 0 ]]
