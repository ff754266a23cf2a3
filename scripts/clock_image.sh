#!/usr/bin/env bash
# Usage: clock_image.sh DATABASE DEF PNG
set -euo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 3 ]] || { echo "usage: clock_image.sh DATABASE DEF PNG"; exit 2; }
for file in "$1" "$2"; do
    [[ -f $file ]] || { echo "clock image: FAIL no $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
CLOCK_MAP_DB=$(realpath "$1") CLOCK_MAP_TSV=$work/clock.tsv \
    openroad -exit -no_splash -threads 1 flow/clock_map.tcl > "$work/map.log" 2>&1 \
    || { tail -5 "$work/map.log"; echo "clock image: FAIL the clock map stopped"; exit 1; }
grep '^clock map:' "$work/map.log"
AXC_IMAGE_TSV=$work/clock.tsv AXC_IMAGE_DEF=$(realpath "$2") AXC_IMAGE_PNG=$(realpath -m "$3") \
    "${PYTHON_EXE:-python3}" flow/clock_image.py
