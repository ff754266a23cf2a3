#!/usr/bin/env bash
# The shift simulation must fail on a netlist in which chain 3 skips one flop.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${SCAN_WORK:-build/scan}/bad
if SCAN_WORK=$work SCAN_BREAK=3 tests/scan/run.sh "$@"; then
    echo "shift simulation passed on the broken netlist"
    exit 1
fi

grep -qx "SCAN FAIL" "$work/run.log"
grep -qE '^chain 3: .*, [1-9][0-9]* wrong$' "$work/run.log"
clean=$(grep -cE '^chain [0-24-7]: .*, 0 wrong$' "$work/run.log" || true)
if [[ $clean -ne 7 ]]; then
    echo "expected the other seven chains to pass, $clean did"
    exit 1
fi
echo "shift simulation fails on chain 3 of the broken netlist, as it must"
