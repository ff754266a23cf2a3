#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/capture
models=$root/tests/unit/control
rtl=${1:-$root/rtl}
out=${2:-$root/build/capture}
mkdir -p "$out"

iverilog -g2012 -o "$out/capture_tb.vvp" -s capture_tb \
  "$here/capture_tb.sv" "$models/kit_cells.sv" "$models/fakeram_model.sv" \
  "$rtl/axc_clock_gate.sv" "$rtl/axc_capture.sv" "$rtl/axc_bank_pair.sv" "$rtl/axc_sram.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 300 vvp -n "$out/capture_tb.vvp" > "$out/run.log" 2>&1 || true
grep "^FAIL\|^BENCH\|^walk" "$out/run.log" | head -24
tail -n 4 "$out/run.log" | grep -q "^BENCH PASS"
