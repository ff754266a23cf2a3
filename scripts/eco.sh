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
# The repair writes its database, the changed nets still on their old wires, and their list. Only
# those nets are routed (scripts/eco_route.sh), with every other wire held as it is, non-default
# rules included. The fillers go in after.
round() {
    local mode=$1 input=$2 parasitics=$3
    shift 3
    local status=$eco/eco_status_$mode.txt changes=$eco/6_0_${mode}_changes.odb nets=$eco/eco_nets_$mode.txt
    local routed=$eco/6_0_${mode}_routed.odb work=build/eco/${variant}_route_$mode
    local start=$SECONDS
    rm -f "$status" "$changes" "$nets" "$routed" "$eco/eco_rerouted_$mode.txt"
    "$@" FLOW_VARIANT="$variant" NUM_CORES="$cores" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_$mode \
        ECO_STEP=repair ECO_IN="$PWD/$input" ECO_OUT="$PWD/$changes" ECO_NETS="$PWD/$nets" ECO_STATUS="$PWD/$status" \
        ECO_MODE=$mode ECO_SETUP="${ECO_SETUP:-1}" ECO_HOLD="${ECO_HOLD:-1}" ECO_SLEW="${ECO_SLEW:-1}" \
        ECO_SPEF_SLOW="$PWD/$parasitics/parasitics/SS.spef" ECO_SPEF_FAST="$PWD/$parasitics/parasitics/FF.spef" \
        ECO_SPEF_TYP="$PWD/$parasitics/parasitics/TT.spef"
    case $(cat "$status" 2>/dev/null) in
    unchanged)
        echo "eco: $mode round: unchanged, 0 nets rerouted"
        echo 0 > "$eco/eco_rerouted_$mode.txt"
        ;;
    repaired)
        [[ -f $changes && -s $nets ]] || { echo "eco: the $mode round wrote no database or no list of changed nets"; exit 1; }

        # CHANGED NETS
        rm -rf "$work"
        bash scripts/eco_route.sh "$changes" "$nets" "$routed" "$work" | tee "$eco/eco_route_$mode.log"
        [[ -f $routed ]] || { echo "eco: the changed nets of the $mode round were not routed"; exit 1; }

        # FILL
        rm -f "$eco/6_1_fill.odb"
        "$@" FLOW_VARIANT="$variant" NUM_CORES="$cores" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_${mode}_fill \
            ECO_STEP=fill ECO_IN="$PWD/$routed" ECO_OUT="$PWD/$eco/6_1_fill.odb"
        [[ -f $eco/6_1_fill.odb ]] || { echo "eco: the $mode round's fill step wrote no database"; exit 1; }
        "$@" FLOW_VARIANT="$variant" do-6_final.sdc do-6_report do-gds

        local count kept rounds
        count=$(wc -l < "$work/nets.txt")
        kept=$(wc -l < "$work/kept.txt")
        rounds=$(grep -c 'router markers$' "$work/rounds.txt")
        cp "$work/nets.txt" "$eco/eco_rerouted_nets_$mode.txt"
        echo "eco: $mode round: repaired, $(wc -l < "$nets") nets changed, $count nets rerouted ($kept of them kept their wire and got a branch), $rounds route rounds"
        sed "s/^/eco: $mode round: /" "$work/rounds.txt"
        echo "eco: $mode round took $(((SECONDS - start) / 60)) min"
        echo "$count" > "$eco/eco_rerouted_$mode.txt"
        ;;
    *)
        echo "eco: the $mode round ended without a result"
        exit 1
        ;;
    esac
}

rm -rf "$eco" build/eco/${variant}_route_func build/eco/${variant}_route_shift build/flow/logs/asap7/axc/$variant build/flow/reports/asap7/axc/$variant build/flow/objects/asap7/axc/$variant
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
rerouted=$(($(cat "$eco/eco_rerouted_func.txt") + $(cat "$eco/eco_rerouted_shift.txt")))
echo "eco: variant $variant is $status, $rerouted nets rerouted in all"
