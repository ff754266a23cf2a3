#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=$(realpath -m "${1:-}")
database=$build/flow/results/asap7/axc/eco/6_final.odb
spef=$build/signoff/axc/parasitics/SS.spef
[[ -f $database && -f $spef ]] || { echo "clock_window_bad: FAIL no final database or SS.spef in ${1:-} (usage: run.sh BUILD)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sram=bank[0].pair.east_sram.macro
pattern=${sram//[/\\[}
pattern=${pattern//]/\\]}
pattern=${pattern//./\\.}

# BAD COPIES
# The SRAM's own clock net, forty times its resistance and capacitance, clocks it late. The same
# net left out of the SPEF clocks it a little early, which the window alone would pass.
python3 tests/cases/clock_window_bad/slow_net.py "$spef" "$work/late.spef" "$sram/clk" --factor 40 \
    || { echo "clock_window_bad: FAIL the late copy could not be written"; exit 1; }
dropped=$(python3 tests/cases/clock_window_bad/slow_net.py "$spef" "$work/missing_net.spef" "$sram/clk" --drop) \
    || { echo "clock_window_bad: FAIL the copy without the net could not be written"; exit 1; }
echo "$dropped"
net=${dropped#* net }
net=${net% on *}

# CHECKS
for case in late missing_net; do
    if bash scripts/clock_report.sh "$database" "$work/$case.spef" slow > "$work/$case.log" 2>&1; then
        cat "$work/$case.log"
        echo "clock_window_bad: FAIL the report passed $case"
        exit 1
    fi
done
grep '^clock report: FAIL' "$work/late.log" | sed 's/^/late: /'
grep '^clock report: FAIL' "$work/missing_net.log" | sed 's/^/missing_net: /'
grep -qE "^clock report: FAIL $pattern clocked [0-9.]+ ps behind its station" "$work/late.log" \
    || { echo "clock_window_bad: FAIL late: not the expected failure"; exit 1; }
grep -qxF "clock report: FAIL clk: net $net has no parasitics in the SPEF" "$work/missing_net.log" \
    || { echo "clock_window_bad: FAIL missing_net: not the expected failure"; exit 1; }
echo "clock_window_bad: PASS (the report failed on both bad copies)"
