#!/usr/bin/env bash
# The shift simulation must pass with a spare flop stitched into a chain, and fail when the chain file leaves it out or its clock stays tied.
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/asap7/axc/base/3_place.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_WORK:-build/scan}/spare
mkdir -p "$work"/live "$work"/tied

# CASES
for clock in live tied; do
    rm -f "$work/$clock/stitched.odb" "$work/$clock/scan_chains.txt"
    SCAN_DATABASE=$database SCAN_CHAINS=$chains SPARE_CASE_CLOCK=$clock \
        SPARE_CASE_DATABASE=$work/$clock/stitched.odb SPARE_CASE_CHAINS=$work/$clock/scan_chains.txt \
        openroad -no_init -no_splash -exit tests/scan/stitch_spare_case.tcl > "$work/$clock/stitch.log" 2>&1 \
        || { tail -20 "$work/$clock/stitch.log"; exit 1; }
    grep '^stitch spare: ' "$work/$clock/stitch.log"
done

# STITCHED SPARE
SCAN_WORK=$work/pass tests/scan/run.sh "$work/live/stitched.odb"

# SPARE LEFT OFF THE CHAIN FILE
if SCAN_WORK=$work/omitted SCAN_CHAINS=$chains tests/scan/run.sh "$work/live/stitched.odb"; then
    echo "shift simulation passed with the stitched spare left off the chain file"
    exit 1
fi
grep -qE '^scan chains: clocked DFFHQNx1 spare_[0-9]+_flop_[01] is on no chain$' "$work/omitted/chains.log"

# SPARE CLOCK LEFT TIED
if SCAN_WORK=$work/tied_clock tests/scan/run.sh "$work/tied/stitched.odb"; then
    echo "shift simulation passed with the stitched spare's clock on its tie"
    exit 1
fi
grep -qE '^scan chains: chain [0-7]: spare flop spare_[0-9]+_flop_[01] has its clock tied ' "$work/tied_clock/chains.log"
echo "shift simulation passes with the stitched spare and fails without it on the chain file or with its clock tied, as it must"
