#!/usr/bin/env bash
# Usage: run.sh ROUTED.odb PLACED.odb
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} && -f ${2:-} ]] || { echo "trunk_layers_bad: FAIL no database (usage: run.sh ROUTED.odb PLACED.odb)"; exit 1; }
good=$(realpath "$1")
placed=$(realpath "$2")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LEFS
printed=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null)
for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do
    value=$(sed -n "s/^$name: //p" <<< "$printed" | sed 's/ *$//')
    [[ -n $value ]] || { echo "trunk_layers_bad: FAIL the flow gives no $name"; exit 1; }
    export "$name=$value"
done

# The routed database must pass, or the bad copies prove nothing.
bash scripts/trunk_layers.sh "$good" > "$work/good.log" 2>&1 \
    || { tail -5 "$work/good.log"; echo "trunk_layers_bad: FAIL the check failed on $good"; exit 1; }

# BAD COPIES
TRUNK_BAD_STEP=export TRUNK_BAD_IN=$good TRUNK_BAD_OUT=$work/good.def \
    openroad -exit -no_splash -threads 1 tests/cases/trunk_layers_bad/copy.tcl > "$work/export.log" 2>&1 \
    && [[ -s $work/good.def ]] || { tail -5 "$work/export.log"; echo "trunk_layers_bad: FAIL no DEF of $good"; exit 1; }
python3 tests/cases/trunk_layers_bad/make_bad.py "$work/good.def" "$work" || exit 1
cases="moved_to_m4 wide_m6 bent_patch stray_patch"
for case in $cases; do
    TRUNK_BAD_STEP=import TRUNK_BAD_IN=$work/$case.def TRUNK_BAD_OUT=$work/$case.odb \
        openroad -exit -no_splash -threads 1 tests/cases/trunk_layers_bad/copy.tcl > "$work/$case.import.log" 2>&1 \
        && [[ -s $work/$case.odb ]] || { tail -5 "$work/$case.import.log"; echo "trunk_layers_bad: FAIL $case was not written"; exit 1; }
done
TRUNK_BAD_STEP=virtual TRUNK_BAD_IN=$good TRUNK_BAD_OUT=$work/virtual_wire.odb \
    openroad -exit -no_splash -threads 1 tests/cases/trunk_layers_bad/copy.tcl > "$work/virtual_wire.make.log" 2>&1 \
    && [[ -s $work/virtual_wire.odb ]] || { tail -5 "$work/virtual_wire.make.log"; echo "trunk_layers_bad: FAIL virtual_wire was not written"; exit 1; }
grep '^trunk_layers_bad' "$work/virtual_wire.make.log"
printf 'not a database\n' > "$work/unreadable.odb"
cp "$placed" "$work/no_trunk.odb"
cases="$cases virtual_wire unreadable no_trunk"

# CHECKS
declare -A expected=(
    [moved_to_m4]="^trunk layers: FAIL clock_trunk_\S+ has [0-9.]+ % of its [0-9.]+ um on M6 and M7 under its rule"
    [wide_m6]="^trunk layers: FAIL clock_trunk_\S+ has a wire 0.064 um wide on M6 at"
    [bent_patch]="^trunk layers: FAIL clock_trunk_\S+ has a patch on M6 at .* not part of a rectangle of a width in the layer's width table \(0.027 um\)"
    [stray_patch]="^trunk layers: FAIL clock_trunk_\S+ has a patch on M6 at .* not part of a rectangle of a width in the layer's width table \(0.027 um\)"
    [virtual_wire]="^trunk layers: FAIL clock_trunk_\S+ has a wire item of kind [0-9]+ that this check does not read"
    [unreadable]="^Error: .*trunk layers: cannot read"
    [no_trunk]="^Error: .*trunk layers: no trunk net in"
)
status=0
for case in $cases; do
    if bash scripts/trunk_layers.sh "$work/$case.odb" > "$work/$case.log" 2>&1; then
        echo "trunk_layers_bad: FAIL the check passed $case"
        status=1
        continue
    fi
    grep 'FAIL\|^Error' "$work/$case.log" | sed "s/^/$case: /"
    grep -qE "${expected[$case]}" "$work/$case.log" \
        || { echo "trunk_layers_bad: FAIL $case: not the expected failure"; status=1; }
done
[[ $status -eq 0 ]] && echo "trunk_layers_bad: PASS (the check failed on every bad copy)"
exit $status
