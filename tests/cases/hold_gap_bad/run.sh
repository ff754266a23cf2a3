#!/usr/bin/env bash
# Usage: run.sh BUILD_DIR
# BUILD_DIR is a build folder with the flow's results and sign-off's extraction, such as run full6's.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=$(realpath -m "${1:-}")
estimate_db=$build/flow/results/asap7/axc/base/5_1_grt.odb
final_db=$build/flow/results/asap7/axc/eco/6_final.odb
spef=$build/signoff/axc/parasitics/FF.spef
for file in "$estimate_db" "$final_db" "$spef"; do
    [[ -f $file ]] || { echo "hold_gap_bad: FAIL no $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUTS
# missing_spef names an extraction that does not exist. cut_spef is the extraction cut after its
# first net, so that every other driver has no parasitics. no_links holds the tables of a block
# without a scan link (tables/, written by hand), and unparsed the same tables with a field cut off.
cases="missing_spef cut_spef no_links unparsed"
mkdir "$work/missing_spef" "$work/cut_spef"
awk '/^\*D_NET/ { nets++ } nets == 2 { exit } { print }' "$spef" > "$work/cut_spef/FF.spef"
cp -r tests/cases/hold_gap_bad/tables "$work/no_links"
cp -r tests/cases/hold_gap_bad/tables "$work/unparsed"
sed -i '2s/\t[^\t]*$//' "$work/unparsed/extracted_func.tsv"

# CHECKS
: > "$work/found.txt"
for case in $cases; do
    case $case in
        missing_spef|cut_spef)
            bash scripts/hold_gap.sh "$estimate_db" "$final_db" "$work/$case/FF.spef" "$work/$case/out" \
                > "$work/$case.log" 2>&1 ;;
        *)
            HOLD_GAP_STEP=compare HOLD_GAP_OUT=$work/$case HOLD_GAP_MARGIN=16 AXC_ROOT=$PWD \
                openroad -exit -no_splash -threads 1 flow/hold_gap.tcl > "$work/$case.log" 2>&1 ;;
    esac
    if [[ $? -eq 0 ]]; then
        cat "$work/$case.log"
        echo "hold_gap_bad: FAIL the report passed $case"
        exit 1
    fi
    grep -E 'FAIL|^Error' "$work/$case.log" \
        | sed -E "s|$work/$case|CASE|g; s|FAIL [0-9]+ drivers with loads have no parasitics, .*|FAIL N drivers with loads have no parasitics|; s|^|$case: |" \
        >> "$work/found.txt"
done
cat "$work/found.txt"
diff "$work/found.txt" tests/cases/hold_gap_bad/expected.txt || { echo "hold_gap_bad: FAIL not the expected failures"; exit 1; }
echo "hold_gap_bad: PASS (the report failed on every bad input)"
