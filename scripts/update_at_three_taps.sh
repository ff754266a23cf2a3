#!/usr/bin/env bash
# Update time of the block built at OLDER_TAPS = 3, against the specification's
# limit of 36 us from the first row.
#   scripts/update_at_three_taps.sh            build at three taps, run, judge
#   scripts/update_at_three_taps.sh --judge LOG  judge a run log only
set -euo pipefail
cd "$(dirname "$0")/.."

LIMIT_NS=36000

# A log passes with BENCH PASS, no BENCH FAIL and exactly one update_ns figure
# at or under the limit; anything else fails.
judge() {
    local log=$1
    if [ ! -r "$log" ]; then
        echo "update at three taps: FAIL no run log $log"
        return 1
    fi
    if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        tail -20 "$log"
        echo "update at three taps: FAIL the run did not end with BENCH PASS"
        return 1
    fi
    python3 - "$log" "$LIMIT_NS" <<'PY'
import re, sys
log, limit = sys.argv[1], float(sys.argv[2])
lines = [line.split() for line in open(log, errors="replace") if line.startswith("FIGURE update_ns")]
if len(lines) != 1:
    sys.exit(f"update at three taps: FAIL {len(lines)} update_ns figures in the log, expected one")
words = lines[0]
if len(words) != 3 or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", words[2]):
    sys.exit(f"update at three taps: FAIL unparsed figure line: {' '.join(words)}")
value = float(words[2])
if value > limit:
    sys.exit(f"update at three taps: FAIL update_ns {value:.1f} over the limit of {limit:.0f}")
print(f"update at three taps: PASS update_ns {value:.1f} (limit {limit:.0f})")
PY
}

if [ "${1:-}" = "--judge" ]; then
    judge "${2:?a run log}"
    exit
fi

work=build/taps3
rm -rf "$work"
mkdir -p "$work/rtl" "$work/tests/cases" "$work/obj"

# RTL AND VECTORS AT THREE TAPS
cp rtl/*.sv "$work/rtl/"
sed -i 's/parameter int OLDER_TAPS = [0-9]/parameter int OLDER_TAPS = 3/' "$work/rtl/axc.sv"
grep -q "parameter int OLDER_TAPS = 3" "$work/rtl/axc.sv"
python3 model/make_vectors.py --older-taps 3 --out "$work/tests/cases" --case update_coupled > "$work/vectors.log"

# BUILD AND RUN
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module axc_tb \
    --output-split-cfuncs 1000 -j 4 -Mdir "$work/obj" -o bench \
    "$work"/rtl/*.sv tb/fakeram_256x64.v tests/unit/control/kit_cells.sv tb/axc_tb.sv > "$work/build.log" 2>&1
(cd "$work" && ./obj/bench +test=update +case=update_coupled +period_ns=0.889) > "$work/run.log" 2>&1 || true

# Verilator prints its own report after the bench's verdict.
judge "$work/run.log"
