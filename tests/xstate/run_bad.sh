#!/usr/bin/env bash
# The four-state run must fail on a copy of the RTL whose east frame flags have lost their reset.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/xstate_bad
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i 's/        frame\[stage\] <= 1'"'"'b0;/        frame[stage] <= frame[stage];/' "$work/rtl/axc_east_pipe.sv"
! cmp -s rtl/axc_east_pipe.sv "$work/rtl/axc_east_pipe.sv"
iverilog -g2012 -o "$work/sim" -s axc_xstate_tb "$work"/rtl/*.sv tb/fakeram_256x64.v tests/unit/control/kit_cells.sv \
    tests/xstate/axc_xstate_tb.sv > "$work/compile.log" 2>&1
vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
grep -q "XSTATE FAIL" "$work/run.log"
echo "four-state run fails on the unreset copy, as it must"
