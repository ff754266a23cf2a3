#!/usr/bin/env bash
# The three-tap update check on bad run logs: each must fail with its reason,
# and a good log must pass.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
misses=0
expect_fail() {
    local log=$1 says=$2 out
    if out=$(bash "$root/scripts/update_at_three_taps.sh" --judge "$here/$log" 2>&1); then
        echo "$log: passed, expected a failure"; misses=$((misses + 1))
    elif ! grep -qF "$says" <<<"$out"; then
        echo "$log: failed without '$says':"; echo "$out"; misses=$((misses + 1))
    else
        echo "$log: failed as expected ($says)"
    fi
}
expect_fail over_limit.log "update_ns 40000.0 over the limit of 36000"
expect_fail no_figure.log "0 update_ns figures"
expect_fail bench_fail.log "did not end with BENCH PASS"
expect_fail unparsed.log "unparsed figure line"
expect_fail missing.log "no run log"
if bash "$root/scripts/update_at_three_taps.sh" --judge "$here/good.log"; then
    echo "good.log: passed"
else
    echo "good.log: failed, expected a pass"; misses=$((misses + 1))
fi
echo "bad cases not caught: $misses"
test "$misses" -eq 0
