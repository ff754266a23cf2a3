#!/usr/bin/env bash
# Shift simulation of the eight scan chains on the netlist of a placed or later database.
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/asap7/axc/base/3_place.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
[[ -s $chains ]] || { echo "no chain file $chains"; exit 1; }
work=${SCAN_WORK:-build/scan}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
rm -f "$work"/*.log "$work"/sim "$work"/flops.txt

# netlist without taps and fills, flops with their clock sources
SCAN_DATABASE=$database SCAN_NETLIST=$work/axc.v SCAN_FLOPS=$work/flops.txt \
    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
grep -q '^module axc ' "$work/axc.v"
[[ -s $work/flops.txt ]] || { echo "no flop report in $work/flops.txt"; exit 1; }
netlist=$work/axc.v
if [[ -n ${SCAN_BREAK:-} ]]; then
    python3 tests/scan/break_chain.py "$netlist" "$work/axc_broken.v" "$chains" "$SCAN_BREAK"
    netlist=$work/axc_broken.v
fi

# L and SL cells onto the kit's RVT models, scan and spare flops onto the delayed wrappers
sed -E -e 's/^ (SDFHx[1-4]|DFFHQNx1)_ASAP7_75t_S?L / \1_delayed /' -e 's/^ ([A-Za-z0-9]+)_ASAP7_75t_S?L / \1_ASAP7_75t_R /' \
    "$netlist" > "$work/axc_rvt.v"
if grep -qE '_ASAP7_75t_S?L\b' "$work/axc_rvt.v"; then
    echo "unmapped cells in $work/axc_rvt.v"
    exit 1
fi

# chain lengths, polarity and flop count
scan_cells=$(grep -cE '^ SDF[HL]x[0-9]+_' "$work/axc_rvt.v" || true)
plusargs=$(python3 tests/scan/chains.py "$chains" 8 "$work/flops.txt" "$scan_cells" 2> "$work/chains.log") \
    || { cat "$work/chains.log"; exit 1; }
cat "$work/chains.log"

iverilog -g2012 -o "$work/sim" -s scan_shift_tb tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v \
    "$work/axc_rvt.v" tb/fakeram_256x64.v "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
# shellcheck disable=SC2086
vvp -n "$work/sim" $plusargs > "$work/run.log" 2>&1 || true
tail -11 "$work/run.log"
grep -qx "SCAN PASS" "$work/run.log"
