#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=$(realpath -m "${1:-}")
database=$build/flow/results/asap7/axc/eco/6_final.odb
spef=$build/signoff/axc/parasitics/TT.spef
[[ -f $database && -f $spef ]] || { echo "gate_slew_bad: FAIL no final database or TT.spef in ${1:-} (usage: run.sh BUILD)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# GATE ON THE LONGEST NET
# The gate is found by query, since the tree decides which gate hangs on the longest wire.
bash scripts/gate_clock_slew.sh "$database" "$spef" > "$work/good.log" 2>&1 \
    || { tail -5 "$work/good.log"; echo "gate_slew_bad: FAIL the check failed on the good copy"; exit 1; }
longest=$(python3 tests/cases/gate_slew_bad/longest_net.py "$work/good.log" "$spef") \
    || { echo "$longest"; echo "gate_slew_bad: FAIL no gate found"; exit 1; }
pin=${longest%% *}
echo "gate_slew_bad: longest clock gate net: $longest pF"
pattern=${pin//[/\\[}
pattern=${pattern//]/\\]}
pattern=${pattern//./\\.}

# BAD COPIES
# The net that drives the gate's clock pin stretched, and left out. A gate beside its driver sits on
# a net of a micron or less, which stays under the limit at forty times its RC, so the net's
# resistance and capacitance are scaled as if it ran 200 um, as far as the farthest gate of
# release 1.2, and at least four times.
length=$(GATE_SLEW_DB=$database GATE_SLEW_NET=$(echo "$longest" | cut -d' ' -f2) \
    openroad -exit -no_splash -threads 1 tests/cases/gate_slew_bad/net_length.tcl 2>&1 | grep '^gate_slew_bad: net half-perimeter') \
    || { echo "gate_slew_bad: FAIL the net's length could not be read"; exit 1; }
echo "$length"
factor=$(echo "$length" | awk '{ length_um = $4; if (length_um <= 0) exit 1; factor = 200 / length_um; printf "%.1f", (factor < 4 ? 4 : factor) }') \
    || { echo "gate_slew_bad: FAIL the net has no length"; exit 1; }
python3 tests/cases/clock_window_bad/slow_net.py "$spef" "$work/slow.spef" "$pin" --factor "$factor" \
    || { echo "gate_slew_bad: FAIL the slow copy could not be written"; exit 1; }
dropped=$(python3 tests/cases/clock_window_bad/slow_net.py "$spef" "$work/missing_net.spef" "$pin" --drop) \
    || { echo "gate_slew_bad: FAIL the copy without the net could not be written"; exit 1; }
echo "$dropped"
net=${dropped#* net }
net=${net% on *}

# CHECKS
for case in slow missing_net; do
    if bash scripts/gate_clock_slew.sh "$database" "$work/$case.spef" > "$work/$case.log" 2>&1; then
        cat "$work/$case.log"
        echo "gate_slew_bad: FAIL the check passed $case"
        exit 1
    fi
done
grep 'FAIL\|^Error' "$work/slow.log" | sed 's/^/slow: /'
grep 'FAIL\|^Error' "$work/missing_net.log" | sed 's/^/missing_net: /'
grep -qE "^gate clock slew: FAIL $pattern [0-9.]+ ps \(at most 60 ps\)" "$work/slow.log" \
    || { echo "gate_slew_bad: FAIL slow: not the expected failure"; exit 1; }
grep -qF "gate clock slew: net $net of $pin has no parasitics" "$work/missing_net.log" \
    || { echo "gate_slew_bad: FAIL missing_net: not the expected failure"; exit 1; }
echo "gate_slew_bad: PASS (the check failed on both bad copies)"
