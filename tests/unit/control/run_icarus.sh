#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=$root/build/control/icarus
mkdir -p "$out"

iverilog -g2012 -o "$out/control_tb.vvp" -s control_tb \
  "$here/control_tb.sv" "$here/stub_units.sv" "$here/kit_cells.sv" "$here/fakeram_model.sv" \
  "$root/rtl/axc_clock_gate.sv" "$root/rtl/axc_clock_mux.sv" "$root/rtl/axc_sync.sv" \
  "$root/rtl/axc_reset_sync.sv" "$root/rtl/axc_ring_slave.sv" "$root/rtl/axc_csr.sv" \
  "$root/rtl/axc_update_ctrl.sv" "$root/rtl/axc_capture.sv" "$root/rtl/axc_bank_pair.sv" \
  "$root/rtl/axc_sram.sv" "$root/rtl/axc.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

cd "$root"
timeout 600 vvp -n "$out/control_tb.vvp" > "$out/run.log" 2>&1 || true
grep "^FAIL\|^BENCH" "$out/run.log" | head -20
tail -n 20 "$out/run.log" | grep -q "^BENCH PASS"
