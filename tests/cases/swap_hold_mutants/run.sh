#!/usr/bin/env bash
# Usage: run.sh [MUTANT.patch ...]
# With no argument every patch in this folder is drawn. Each patch names its bench runs on its
# "Bench:" lines.
set -euo pipefail
mutants=()
for mutant in "$@"; do mutants+=("$(realpath "$mutant")"); done
cd "$(dirname "$0")/../../.."
[[ ${#mutants[@]} -gt 0 ]] || mutants=(tests/cases/swap_hold_mutants/*.patch)
work=build/swap_hold_mutants
for tool in verilator patch timeout; do
    command -v "$tool" > /dev/null || { echo "swap hold mutants: FAIL no $tool"; exit 1; }
done

# SOURCES
source=$work/source
rm -rf "$source"
mkdir -p "$source"
cp -r rtl tb model "$source/"

# The bench is built at -O0, which takes a third of the compile time of the default and is
# still fast enough to run.
build() {
    rm -rf "$2/obj" "$2/build.log"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module axc_tb \
        --output-split-cfuncs 1000 -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$2/obj" -o bench "$1"/rtl/*.sv "$1"/tb/fakeram_256x64.v \
        tests/unit/control/kit_cells.sv "$1"/tb/axc_tb.sv > "$2/build.log" 2>&1 && [[ -x $2/obj/bench ]]
}

# Runs the bench of folder $1 with plusargs $2 and sets verdict to pass, fail or broken, and line
# to the first failure line or the reason.
run_bench() {
    local tag=${2#+} status=0
    local log=$1/run_${tag// +/_}.log
    # shellcheck disable=SC2086
    (timeout 300 "$1/obj/bench" $2 > "$log" 2>&1) || status=$?
    if [[ $status -ne 0 ]]; then
        verdict=broken line="exit status $status, see $log"
    elif grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|MISMATCH" "$log"; then
        verdict=pass line=""
    elif grep -q "^BENCH FAIL" "$log" && grep -q "MISMATCH" "$log"; then
        verdict=fail line=$(grep -m 1 "MISMATCH" "$log")
    else
        verdict=broken line="no verdict, see $log"
    fi
}

# UNMUTATED RUNS
# Every run that a mutant names, and swap_hold in any case.
declare -A seen=([+test=swap_hold]=1)
runs=("+test=swap_hold")
for mutant in "${mutants[@]}"; do
    while read -r plusargs; do
        [[ -n ${seen[$plusargs]:-} ]] || { seen[$plusargs]=1; runs+=("$plusargs"); }
    done < <(sed -n 's/^Bench: //p' "$mutant")
done

mkdir -p "$work/unmutated"
build "$source" "$work/unmutated" || { tail -5 "$work/unmutated/build.log"; echo "swap hold mutants: FAIL the unmutated bench does not build"; exit 1; }
failed=0
for plusargs in "${runs[@]}"; do
    run_bench "$work/unmutated" "$plusargs"
    if [[ $verdict == pass ]]; then
        echo "unmutated $plusargs: BENCH PASS"
    else
        echo "unmutated $plusargs: FAIL ${line:-the bench failed}"
        failed=1
    fi
done
rm -rf "$work/unmutated/obj"
[[ $failed -eq 0 ]] || { echo "swap hold mutants: FAIL the unmutated bench does not pass"; exit 1; }

# MUTANTS
killed=0
survived=0
broken=0
for mutant in "${mutants[@]}"; do
    name=$(basename "$mutant" .patch)
    mapfile -t plusargs_list < <(sed -n 's/^Bench: //p' "$mutant")
    if [[ ${#plusargs_list[@]} -eq 0 ]]; then
        echo "NOT RUN $name: no Bench line"
        broken=$((broken + 1))
        continue
    fi

    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    cp -r "$source" "$work/$name/source"
    if ! patch -s -N --fuzz=0 -d "$work/$name/source" -p1 --no-backup-if-mismatch < "$mutant" > "$work/$name/patch.log" 2>&1; then
        echo "NOT APPLIED $name: $(head -1 "$work/$name/patch.log")"
        broken=$((broken + 1))
        continue
    fi
    if ! build "$work/$name/source" "$work/$name"; then
        echo "NOT RUN $name: the bench does not build, see $work/$name/build.log"
        broken=$((broken + 1))
        continue
    fi

    # Every named run goes, so that the line also shows which of them pass.
    result=survived
    first=""
    passed=""
    for plusargs in "${plusargs_list[@]}"; do
        run_bench "$work/$name" "$plusargs"
        case $verdict in
            fail) [[ $result == broken ]] || result=killed; [[ -n $first ]] || first="$plusargs $line" ;;
            broken) result=broken; first="$plusargs $line" ;;
            *) passed+=" $plusargs" ;;
        esac
    done
    [[ -z $passed || $result == survived ]] || first+=" (passed:$passed)"
    rm -rf "$work/$name/obj"
    case $result in
        killed) killed=$((killed + 1)); echo "killed $name: $first" ;;
        broken) broken=$((broken + 1)); echo "NOT RUN $name: $first" ;;
        *) survived=$((survived + 1)); echo "SURVIVED $name" ;;
    esac
done

# SUMMARY
total=${#mutants[@]}
echo "swap hold mutants: $killed of $total killed, $survived survived, $broken not run"
[[ $killed -eq $total ]]
