#!/usr/bin/env bash
# Usage: eco.sh FLOW-MAKE-COMMAND...  (the flow's make command line without a variant)
#
# Two rounds of flow/eco.tcl on the routed database: one in the functional mode, then one in
# shift mode on its result, since hold on the scan paths is timed only in shift mode. Each round
# reads sign-off's extraction of the database it starts from, and passes it through unchanged when
# nothing misses.
set -euo pipefail
cd "$(dirname "$0")/.."
base_variant=${ECO_BASE:-base}
variant=${ECO_VARIANT:-eco}
base=build/flow/results/asap7/axc/$base_variant
eco=build/flow/results/asap7/axc/$variant
cores=${ROUTE_CORES:-14}

# SIGN-OFF EXTRACTION OF VARIANT $1 INTO FOLDER $2
# It is kept while the routed database is the one it was made from.
extract() {
    local from=$1 parasitics=$2 digest
    digest=$(sha256sum "build/flow/results/asap7/axc/$from/6_final.odb" | cut -d' ' -f1)
    if [[ ! -s $parasitics/parasitics/SS.spef || ! -s $parasitics/parasitics/TT.spef ||
        $(cat $parasitics.sha256 2>/dev/null) != "$digest" ]]; then
        rm -f $parasitics.sha256
        signoff run signoff/axc.toml --only parasitics -D variant="$from" -j 2 --out $parasitics
        echo "$digest" > $parasitics.sha256
    fi
    for corner in SS TT FF; do
        [[ -s $parasitics/parasitics/$corner.spef ]] || { echo "eco: no extracted parasitics in $parasitics/parasitics/$corner.spef"; exit 1; }
    done
}

# ROUND IN MODE $1 ON DATABASE $2 WITH THE EXTRACTION IN FOLDER $3; "$@" is the flow's command
round() {
    local mode=$1 input=$2 parasitics=$3
    shift 3
    local status=$eco/eco_status_$mode.txt
    local rerouted=$eco/eco_rerouted_nets_$mode.txt
    rm -f "$status" "$rerouted"
    "$@" FLOW_VARIANT="$variant" NUM_CORES="$cores" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_$mode \
        ECO_IN="$PWD/$input" ECO_OUT="$PWD/$eco/6_1_fill.odb" ECO_STATUS="$PWD/$status" ECO_REROUTED="$PWD/$rerouted" \
        ECO_MODE=$mode ECO_SETUP="${ECO_SETUP:-1}" ECO_HOLD="${ECO_HOLD:-1}" ECO_SLEW="${ECO_SLEW:-1}" \
        ECO_SPEF_SLOW="$PWD/$parasitics/parasitics/SS.spef" ECO_SPEF_FAST="$PWD/$parasitics/parasitics/FF.spef" \
        ECO_SPEF_TYP="$PWD/$parasitics/parasitics/TT.spef"
    case $(cat "$status" 2>/dev/null) in
    unchanged)
        : > "$rerouted"
        ;;
    repaired)
        [[ -f $eco/6_1_fill.odb ]] || { echo "eco: the $mode round wrote no database"; exit 1; }
        [[ -f $rerouted ]] || { echo "eco: the $mode round wrote no list of rerouted nets"; exit 1; }
        "$@" FLOW_VARIANT="$variant" do-6_final.sdc do-6_report do-gds
        ;;
    *)
        echo "eco: the $mode round ended without a result"
        exit 1
        ;;
    esac
    echo "eco: $mode round: $(cat "$status"), $(grep -c . "$rerouted" || true) nets rerouted"
}

rm -rf "$eco" build/flow/logs/asap7/axc/$variant build/flow/reports/asap7/axc/$variant build/flow/objects/asap7/axc/$variant
mkdir -p "$eco"
cp "$base/5_route.sdc" "$base/6_1_fill.sdc" "$eco/"
# Sign-off reads the variant's own synthesized netlist, and the scan checks its chain list.
cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$eco/"

# FUNCTIONAL ROUND
# Views and sign-off read this variant, so with nothing repaired it carries the routed database as is.
extract "$base_variant" build/signoff/eco_parasitics
round func "$base/6_final.odb" build/signoff/eco_parasitics "$@"
if [[ $(cat "$eco/eco_status_func.txt") == unchanged ]]; then
    for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.sdc; do
        cp "$base/$file" "$eco/$file"
    done
fi

# SHIFT ROUND
# On the functional round's result, extracted again unless that round changed nothing.
shift_parasitics=build/signoff/eco_parasitics
if [[ $(cat "$eco/eco_status_func.txt") == repaired ]]; then
    shift_parasitics=build/signoff/eco_parasitics_shift
    extract "$variant" $shift_parasitics
fi
cp "$eco/6_final.odb" "$eco/6_0_shift_in.odb"
round shift "$eco/6_0_shift_in.odb" $shift_parasitics "$@"
rm -f "$eco/6_0_shift_in.odb"

status=unchanged
grep -q repaired "$eco/eco_status_func.txt" "$eco/eco_status_shift.txt" && status=repaired
echo "$status" > "$eco/eco_status.txt"
echo "eco: variant $variant is $status"
