#!/usr/bin/env bash
# Usage: eco.sh FLOW-MAKE-COMMAND...  (the flow's make command line without a variant)
set -euo pipefail
cd "$(dirname "$0")/.."
base_variant=${ECO_BASE:-base}
variant=${ECO_VARIANT:-eco}
base=build/flow/results/asap7/axc/$base_variant
eco=build/flow/results/asap7/axc/$variant
cores=${ROUTE_CORES:-14}

# SIGN-OFF EXTRACTION
# It is kept while the routed database is the one it was made from.
parasitics=build/signoff/eco_parasitics
digest=$(sha256sum "$base/6_final.odb" | cut -d' ' -f1)
if [[ ! -s $parasitics/parasitics/SS.spef || $(cat $parasitics.sha256 2>/dev/null) != "$digest" ]]; then
    rm -f $parasitics.sha256
    signoff run signoff/axc.toml --only parasitics -D variant="$base_variant" -j 2 --out $parasitics
    echo "$digest" > $parasitics.sha256
fi
for corner in SS FF; do
    [[ -s $parasitics/parasitics/$corner.spef ]] || { echo "eco: no extracted parasitics in $parasitics/parasitics/$corner.spef"; exit 1; }
done

# REPAIR ROUND
rm -rf "$eco" build/flow/logs/asap7/axc/$variant build/flow/reports/asap7/axc/$variant build/flow/objects/asap7/axc/$variant
mkdir -p "$eco"
cp "$base/5_route.sdc" "$base/6_1_fill.sdc" "$eco/"
status=$eco/eco_status.txt
"$@" FLOW_VARIANT="$variant" NUM_CORES="$cores" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_func \
    ECO_IN="$PWD/$base/6_final.odb" ECO_OUT="$PWD/$eco/6_1_fill.odb" ECO_STATUS="$PWD/$status" \
    ECO_MODE=func ECO_SETUP="${ECO_SETUP:-1}" ECO_HOLD="${ECO_HOLD:-1}" \
    ECO_SPEF_SLOW="$PWD/$parasitics/parasitics/SS.spef" ECO_SPEF_FAST="$PWD/$parasitics/parasitics/FF.spef"

# RESULT
# Views and sign-off read this variant, so with nothing repaired it carries the routed database as is.
case $(cat "$status" 2>/dev/null) in
unchanged)
    for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.sdc; do
        cp "$base/$file" "$eco/$file"
    done
    ;;
repaired)
    [[ -f $eco/6_1_fill.odb ]] || { echo "eco: the round wrote no database"; exit 1; }
    "$@" FLOW_VARIANT="$variant" do-6_final.sdc do-6_report do-gds
    ;;
*)
    echo "eco: the round ended without a result"
    exit 1
    ;;
esac
# Sign-off reads the variant's own synthesized netlist, and the scan checks its chain list.
cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$eco/"
echo "eco: variant $variant is $(cat "$status")"
