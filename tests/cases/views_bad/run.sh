#!/usr/bin/env bash
# Bad copies of a views folder: no axc_fast.spef, axc_slow.spef cut off halfway, the LEF cut off.
# Usage: run.sh VIEWS_DIR
set -uo pipefail
cd "$(dirname "$0")/../../.."
views=$(realpath -m "${1:-}")
[[ -s $views/axc.lef ]] || { echo "views_bad: FAIL no views in ${1:-}"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD COPIES
cases="missing_spef truncated_spef truncated_lef"
for case in $cases; do
    mkdir "$work/$case"
    for file in "$views"/*; do
        ln -s "$file" "$work/$case/"
    done
done
rm "$work/missing_spef/axc_fast.spef"
rm "$work/truncated_spef/axc_slow.spef"
head -c $(($(stat -c %s "$views/axc_slow.spef") / 2)) "$views/axc_slow.spef" > "$work/truncated_spef/axc_slow.spef"
rm "$work/truncated_lef/axc.lef"
head -c 20000 "$views/axc.lef" > "$work/truncated_lef/axc.lef"

# CHECKS
: > "$work/found.txt"
for case in $cases; do
    if bash scripts/check_views.sh "$work/$case" > "$work/$case.log" 2>&1; then
        cat "$work/$case.log"
        echo "views_bad: FAIL the check passed $case"
        exit 1
    fi
    grep -E 'FAIL|^Error' "$work/$case.log" | sed -E "s|$work/$case|VIEWS|g; s|line [0-9]+|line N|; s|^|$case: |" >> "$work/found.txt"
done
cat "$work/found.txt"
diff "$work/found.txt" tests/cases/views_bad/expected.txt || { echo "views_bad: FAIL not the expected failures"; exit 1; }
echo "views_bad: PASS (the check failed on every bad copy)"
