#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
rtl=${1:-$root/rtl}
taps=${3:-3}
out=$root/build/control/${2:-verilator}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module control_tb -GOLDER_TAPS="$taps" -Mdir "$out" \
  "$here/control_tb.sv" "$here/stub_units.sv" "$here/kit_cells.sv" "$here/fakeram_model.sv" \
  "$rtl/axc_clock_gate.sv" "$rtl/axc_clock_mux.sv" "$rtl/axc_sync.sv" \
  "$rtl/axc_reset_sync.sv" "$rtl/axc_ring_slave.sv" "$rtl/axc_csr.sv" \
  "$rtl/axc_update_ctrl.sv" "$rtl/axc_capture.sv" "$rtl/axc_bank_pair.sv" \
  "$rtl/axc_sram.sv" "$rtl/axc.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

cd "$root"
timeout 120 "$out/Vcontrol_tb" > "$out/run.log" 2>&1 || true
grep "^FAIL\|^BENCH" "$out/run.log" | head -20
tail -n 20 "$out/run.log" | grep -q "^BENCH PASS"
