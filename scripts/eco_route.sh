#!/usr/bin/env bash
# Usage: eco_route.sh INPUT.odb NETS.txt OUTPUT.odb WORK-FOLDER [FIRST-STEP]
#
# NETS.txt holds one net name a line, as the database spells it. FIRST-STEP (export, route, splice
# or compare) takes up an earlier run's work folder. ECO_ROUTE_DRY_RUN=1 runs no detailed route and
# keeps the listed nets' own wires, to check the round trip. ECO_ROUTE_CORES sets the thread count
# of every step (4 when unset); the router's result repeats only at one count. ECO_ROUTE_ROUNDS
# (6) caps the route rounds and ECO_ROUTE_ITERATIONS (10) the router's iterations in each. The
# nets routed in the end, the listed ones and those that the rounds added, are in WORK-FOLDER/nets.txt.
set -euo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 4 || $# -eq 5 ]] || { echo "usage: eco_route.sh INPUT.odb NETS.txt OUTPUT.odb WORK-FOLDER [FIRST-STEP]"; exit 2; }
[[ -f $1 ]] || { echo "eco route: FAIL no database $1"; exit 1; }
[[ -f $2 ]] || { echo "eco route: FAIL no net list $2"; exit 1; }
[[ -n ${FLOW_HOME:-} ]] || { echo "eco route: FAIL FLOW_HOME is not set"; exit 1; }
input=$(realpath "$1")
nets=$(realpath "$2")
output=$(realpath -m "$3")
work=$(realpath -m "$4")
first=${5:-export}
cores=${ECO_ROUTE_CORES:-4}
rounds=${ECO_ROUTE_ROUNDS:-6}
iterations=${ECO_ROUTE_ITERATIONS:-10}
for value in "$cores" "$rounds" "$iterations"; do
    [[ $value =~ ^[1-9][0-9]*$ ]] || { echo "eco route: FAIL ECO_ROUTE_CORES, ECO_ROUTE_ROUNDS or ECO_ROUTE_ITERATIONS is not a count: $value"; exit 2; }
done
case $first in export | route | splice | compare | check) ;; *) echo "eco route: FAIL unknown step $first"; exit 2 ;; esac
mkdir -p "$work"
rm -f "$output"

# NET LIST
# The rounds add held nets to a copy of the list in the work folder.
if [[ $first == export ]]; then
    grep -v '^[[:space:]]*$' "$nets" > "$work/nets.txt"
fi
[[ -s $work/nets.txt ]] || { echo "eco route: FAIL no $work/nets.txt from an earlier run"; exit 1; }
nets=$work/nets.txt

# FLOW SETTINGS
# LEFs, layers and router settings as the flow's own route step has them.
flow_make=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk"
    WORK_HOME="$work/flow" FLOW_VARIANT=eco_route NUM_CORES=$cores)
settings="OPENROAD_EXE TECH_LEF SC_LEF ADDITIONAL_LEFS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    MIN_CLK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION GLOBAL_ROUTE_ARGS"
printed=$("${flow_make[@]}" $(printf 'print-%s ' $settings))
for name in $settings; do
    value=$(sed -n "s/^$name: //p" <<< "$printed" | sed 's/ *$//')
    [[ -n $value ]] || { echo "eco route: FAIL the flow gives no $name"; exit 1; }
    export "$name=$value"
done
export ECO_ROUTE_CORES=$cores ECO_ROUTE_ITERATIONS=$iterations ECO_ROUTE_IN=$input ECO_ROUTE_NETS=$nets ECO_ROUTE_OUT=$output.partial ECO_ROUTE_WORK=$work

# STEP $1 IN OPENROAD, WITH ITS TIME AND PEAK MEMORY
# Each step must end on its own last line: an error, a crash or a missing line fails.
run_step() {
    local step=$1 log=$work/$1.log
    rm -f "$log" "$work/$step.time"
    if ! ECO_ROUTE_STEP=$step /usr/bin/time -f "%e %M" -o "$work/$step.time" \
        "$OPENROAD_EXE" -exit -no_init -no_splash -threads "$cores" flow/eco_route.tcl > "$log" 2>&1; then
        grep 'eco route\|ERROR\|Error' "$log" | tail -20
        echo "eco route: FAIL step $step, see $log"
        exit 1
    fi
    if ! grep -q "^eco route: $step done$" "$log"; then
        echo "eco route: FAIL step $step ended without its last line, see $log"
        exit 1
    fi
    grep '^eco route' "$log"
    read -r seconds kilobytes < "$work/$step.time"
    echo "eco route: step $step took $seconds s, peak memory $((kilobytes / 1024)) MB"
}

# ROUNDS
# A round routes, splices, compares and checks, each from the input. When the router ends with
# markers, the held nets that it names (see MARKERS in flow/eco_route.tcl) join the list and the
# round starts again. So do the held nets without a rule in the checker's markers of the listed
# nets (see CHECK), and the corners of held nets with a rule there become keep-outs.
[[ $first == export ]] && rm -f "$work/keepouts.txt" "$work/rounds.txt"
steps="export route splice compare check"
steps=${steps#*"${first%% *}"}
steps="$first$steps"
round=1
while true; do
for step in $steps; do
    case $step in
    route)
        [[ -f $work/input.def ]] || { echo "eco route: FAIL no $work/input.def from the export step"; exit 1; }
        rm -f "$work/scratch.def" "$work/route_markers.txt"
        echo "eco route: round $round routes $(wc -l < "$nets") nets"
        run_step route
        cp "$work/route.log" "$work/route_$round.log"
        [[ -f $work/route_drc.rpt ]] && cp "$work/route_drc.rpt" "$work/route_drc_$round.rpt"
        markers=$(cat "$work/route_markers.txt")
        echo "round $round: $(wc -l < "$nets") nets, $markers router markers" >> "$work/rounds.txt"
        if [[ $markers != 0 ]]; then
            added=$(wc -l < "$work/added.txt")
            if [[ $round -ge $rounds || $added == 0 ]]; then
                echo "eco route: FAIL $markers router markers after round $round, $added nets to add"
                exit 1
            fi
            new_nets=$(grep -vxF -f "$nets" "$work/added.txt" | sort -u || true)
            [[ -n $new_nets ]] && echo "$new_nets" >> "$nets"
            echo "eco route: round $round ended with $markers router markers; $added held nets join the list"
            round=$((round + 1))
            steps="route splice compare check"
            continue 2
        fi
        ;;
    compare)
        if ! python3 scripts/eco_route_compare.py "$nets" "$work/input.def" "$work/output.def" \
            "$work/scratch.def" "$work/kept.txt" > "$work/compare.log" 2>&1; then
            cat "$work/compare.log"
            echo "eco route: FAIL the comparison, see $work/compare.log"
            exit 1
        fi
        cat "$work/compare.log"
        ;;
    splice)
        rm -f "$output.partial" "$work/output.def"
        run_step splice
        ;;
    check)
        ECO_ROUTE_OUT=$output.partial run_step check
        ;;
    *)
        run_step "$step"
        ;;
    esac
done
markers=$(cat "$work/check.txt")
echo "round $round: $markers checker markers of the listed nets" >> "$work/rounds.txt"
[[ $markers == 0 ]] && break
if [[ $round -ge $rounds || ${ECO_ROUTE_DRY_RUN:-0} == 1 ]]; then
    echo "eco route: FAIL $markers markers of the listed nets after round $round"
    exit 1
fi
[[ -f $work/check_added.txt ]] || { echo "eco route: FAIL the check wrote no $work/check_added.txt"; exit 1; }
new_nets=$(grep -vxF -f "$nets" "$work/check_added.txt" | sort -u || true)
count=0
if [[ -n $new_nets ]]; then
    echo "$new_nets" >> "$nets"
    count=$(wc -l <<< "$new_nets")
fi
echo "eco route: round $round left $markers checker markers of the listed nets; $count held nets join the list, keep-outs at nets with a rule"
round=$((round + 1))
steps="route splice compare check"
done

# The output is written under its own name only when every step has passed.
mv "$output.partial" "$output"
if [[ ${ECO_ROUTE_DRY_RUN:-0} == 1 ]]; then
    echo "eco route: DRY RUN PASS $output (no detailed route ran)"
else
    echo "eco route: PASS $output"
fi
