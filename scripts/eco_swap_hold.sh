#!/usr/bin/env bash
# Usage: eco_swap_hold.sh FLOW-MAKE-COMMAND...  (the flow's make command line without a variant)
#
# Release 1.5's metal-only ECO on release 1.4's final database (variant eco), written as variant
# swap_hold: the start's placed cells against release 1.4's digest, the connections
# (flow/eco_swap_hold.tcl), the changed nets routed with every other wire held (scripts/eco_route.sh),
# then the flow's final report and GDS, and the chain list traced from the result.
set -euo pipefail
cd "$(dirname "$0")/.."
start=build/flow/results/asap7/axc/eco
variant=swap_hold
out=build/flow/results/asap7/axc/$variant
work=build/eco/route

rm -rf "$out" "$work" build/flow/logs/asap7/axc/$variant build/flow/reports/asap7/axc/$variant \
    build/flow/objects/asap7/axc/$variant
mkdir -p "$out" "$work"

# BASE LAYERS
# The start is this build's release 1.4, which must have release 1.4's cells in release 1.4's places.
bash scripts/placed_digest.sh --check "$start/6_final.odb" eco/release_1.4_placed.sha256

# CONNECTIONS
AXC_ROOT=$PWD ECO_IN=$PWD/$start/6_final.odb ECO_CHAINS=$PWD/$start/scan_chains.txt \
    ECO_SPARES=$PWD/eco/swap_hold_spares.txt ECO_OUT=$PWD/$out/6_0_connect.odb \
    ECO_NETS=$PWD/$out/eco_nets.txt ECO_LINK=$PWD/$out/eco_link.txt \
    openroad -exit -no_splash -threads 1 flow/eco_swap_hold.tcl > "$out/6_0_connect.log" 2>&1 \
    || { tail -20 "$out/6_0_connect.log"; echo "eco swap_hold: the connections failed"; exit 1; }
grep '^eco swap_hold: ' "$out/6_0_connect.log"

# ROUTE OF THE CHANGED NETS
bash scripts/eco_route.sh "$out/6_0_connect.odb" "$out/eco_nets.txt" "$out/6_1_fill.odb" "$work"

# FINAL REPORT AND GDS
cp "$start/5_route.sdc" "$start/6_1_fill.sdc" "$out/"
"$@" FLOW_VARIANT=$variant do-6_final.sdc do-6_report do-gds

# CHAIN LIST OF THE RESULT
SCAN_DATABASE=$PWD/$out/6_final.odb SCAN_CHAINS_OUT=$PWD/$out/scan_chains.txt SCAN_CHAIN_COUNT=8 \
    openroad -exit -no_splash -threads 1 flow/scan_chains.tcl > "$out/scan_chains.log" 2>&1 \
    || { tail -20 "$out/scan_chains.log"; echo "eco swap_hold: the chains could not be traced"; exit 1; }
grep '^scan chains: ' "$out/scan_chains.log"
echo "eco swap_hold: variant $variant written"
