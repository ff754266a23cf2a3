#!/usr/bin/env bash
# Usage: eco_image.sh VARIANT-RESULTS PNG [WINDOW]
# Picture of the release 1.5 ECO's region: placed cells, the used spares and the changed nets' wires.
set -euo pipefail
cd "$(dirname "$0")/.."
[[ $# -ge 2 && -f $1/6_final.odb && -f $1/eco_nets.txt ]] || { echo "eco image: usage: eco_image.sh VARIANT-RESULTS PNG [WINDOW]"; exit 1; }
window=${3:-44 36 116 66}
rects=$(mktemp)
IMAGE_DB=$1/6_final.odb IMAGE_WINDOW=$window IMAGE_SPARES=eco/swap_hold_spares.txt IMAGE_NETS=$1/eco_nets.txt \
    IMAGE_RECTS=$rects openroad -no_init -no_splash -exit flow/eco_image.tcl > "$rects.log" 2>&1 \
    || { tail -5 "$rects.log"; exit 1; }
IMAGE_RECTS=$rects IMAGE_PNG=$2 IMAGE_WINDOW=$window "${PYTHON_EXE:-python3}" flow/eco_image.py
rm -f "$rects" "$rects.log"
