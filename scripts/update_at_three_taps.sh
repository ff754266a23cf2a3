#!/usr/bin/env bash
# Update time of the block built at OLDER_TAPS = 3, beside the built value.
set -euo pipefail
cd "$(dirname "$0")/.."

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
if ! grep -qx "BENCH PASS" "$work/run.log" || grep -q "BENCH FAIL" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "update at three taps: the run failed"
    exit 1
fi
grep "FIGURE update_ns" "$work/run.log" | sed 's/FIGURE update_ns/update_ns at OLDER_TAPS = 3:/'
