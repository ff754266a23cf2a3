#!/usr/bin/env bash
# Four-state Icarus run of the whole block from an unknown start.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/xstate
mkdir -p "$work"
iverilog -g2012 -o "$work/sim" -s axc_xstate_tb rtl/*.sv tb/fakeram_256x64.v tests/unit/control/kit_cells.sv \
    tests/xstate/axc_xstate_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
cat "$work/run.log" | tail -5
grep -qx "XSTATE PASS" "$work/run.log"
