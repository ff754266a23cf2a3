#!/usr/bin/env bash
# Setup is read at the slow corner and hold at the fast one, each in a session of its own.
# Usage: bus_report.sh RESULTS_DIR PARASITICS_DIR RUN OUT_DIR TABLE
set -uo pipefail
cd "$(dirname "$0")/.."
[[ $# -eq 5 ]] || { echo "usage: bus_report.sh RESULTS_DIR PARASITICS_DIR RUN OUT_DIR TABLE"; exit 2; }
results=$(realpath "$1")
out=$(realpath -m "$4")
mkdir -p "$out"
for file in "$results/6_final.odb" "$2/SS.spef" "$2/FF.spef"; do
    [[ -f $file ]] || { echo "bus report: FAIL no $file"; exit 1; }
done

declare -A spef=([slow]=$(realpath "$2/SS.spef") [fast]=$(realpath "$2/FF.spef"))
for corner in slow fast; do
    AXC_BUS_RUN=$results AXC_BUS_STAGE=final AXC_BUS_SPEF=${spef[$corner]} AXC_BUS_CORNER=$corner \
        AXC_BUS_TABLE=$out/$corner.tsv FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        openroad -exit -no_splash -threads 1 flow/bus_report.tcl > "$out/$corner.log" 2>&1 &
done
wait
for corner in slow fast; do
    [[ $(tail -1 "$out/$corner.log") == "bus report: done" ]] \
        || { tail -5 "$out/$corner.log"; echo "bus report: FAIL the $corner session did not finish"; exit 1; }
done
${PYTHON_EXE:-python3} scripts/bus_table.py "$out/slow.tsv" "$out/fast.tsv" "$3" "$1" > "$5" \
    || { echo "bus report: FAIL tables not written"; exit 1; }
echo "bus report: tables in $5"
