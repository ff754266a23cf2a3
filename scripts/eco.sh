#!/usr/bin/env bash
# Timing ECO on the routed database of flow variant base, written as flow variant eco.
# 1. sign-off's extraction of base's final database (its parasitics check);
# 2. flow/eco.tcl in the flow's environment: one repair round in mode func (setup and hold),
#    written as eco/6_1_fill.odb;
# 3. the flow's final report and GDS steps on it, which give eco/6_final.*.
# Usage: eco.sh FLOW-MAKE-COMMAND...  (the flow's make command line without a variant)
set -euo pipefail
cd "$(dirname "$0")/.."
base=build/flow/results/asap7/axc/base
eco=build/flow/results/asap7/axc/eco
cores=${ROUTE_CORES:-14}

# The extraction is kept while base's final database is the one it was made from.
spef=build/signoff/eco_parasitics/parasitics/SS.spef
digest=$(sha256sum "$base/6_final.odb" | cut -d' ' -f1)
if [[ ! -s $spef || $(cat build/signoff/eco_parasitics.sha256 2>/dev/null) != "$digest" ]]; then
    rm -f build/signoff/eco_parasitics.sha256
    signoff run signoff/axc.toml --only parasitics -j 2 --out build/signoff/eco_parasitics
    echo "$digest" > build/signoff/eco_parasitics.sha256
fi
[[ -s $spef ]] || { echo "eco: no extracted parasitics in $spef"; exit 1; }

rm -rf "$eco" build/flow/logs/asap7/axc/eco build/flow/reports/asap7/axc/eco build/flow/objects/asap7/axc/eco
mkdir -p "$eco"
cp "$base/5_route.sdc" "$base/6_1_fill.sdc" "$eco/"
"$@" FLOW_VARIANT=eco NUM_CORES="$cores" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_func \
    ECO_IN="$PWD/$base/6_final.odb" ECO_OUT="$PWD/$eco/6_1_fill.odb" ECO_MODE=func ECO_SETUP=1 ECO_HOLD=1 \
    ECO_SPEF="$PWD/$spef"
[[ -f $eco/6_1_fill.odb ]] || { echo "eco: the round wrote no database"; exit 1; }
"$@" FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
