#!/usr/bin/env bash
# Reads the hand-off views back. It passes only when every session ends on its PASS line.
# Usage: check_views.sh VIEWS_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
views=$(realpath -m "${1:-}")
[[ -d $views ]] || { echo "views check: FAIL no folder ${1:-}"; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

# FILES
missing=0
for name in axc.gds axc.lef axc.v axc_slow.lib axc_fast.lib axc_slow.spef axc_fast.spef \
        axc_func_slow.sdc axc_func_fast.sdc axc_shift_slow.sdc axc_shift_fast.sdc; do
    if [[ ! -s $views/$name ]]; then
        echo "views check: FAIL $name missing or empty"
        missing=1
    fi
done
[[ $missing -eq 0 ]] || exit 1

# TIMING
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
run() {
    CHECK_VIEWS=$views CHECK_CORNER=$1 CHECK_MODE=$2 CHECK_PORTS=$work/ports_$1_$2.txt \
        timeout 1800 sta -no_splash -threads 1 -exit flow/check_views.tcl > "$work/$1_$2.log" 2>&1
}
for corner in slow fast; do
    run "$corner" func &
    run "$corner" shift &
    wait
done
failed=0
for corner in slow fast; do
    for mode in func shift; do
        log=$work/${corner}_$mode.log
        grep -E '^(views check|Error)' "$log"
        if [[ $(tail -1 "$log") != "views check: $mode $corner: PASS" ]]; then
            echo "views check: FAIL $mode $corner, the session did not pass"
            failed=1
        fi
    done
done
[[ $failed -eq 0 ]] || exit 1

# LAYOUT
"$python" scripts/check_views_layout.py "$views/axc.lef" "$views/axc.gds" "$work/ports_slow_func.txt" \
    || exit 1
echo "views check: PASS"
