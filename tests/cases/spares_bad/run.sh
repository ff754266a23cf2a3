#!/usr/bin/env bash
# Usage: run.sh DATABASE
set -uo pipefail
cd "$(dirname "$0")/../../.."
[[ -f ${1:-} ]] || { echo "spares bad: FAIL no database ${1:-}"; exit 1; }
work=build/ci/spares_bad
rm -rf "$work"
mkdir -p "$work"
failed=0

# Each bad copy must fail the spare check with its own line.
for case in missing_master empty_channel; do
  SPARE_GOOD=$(realpath "$1") SPARE_BAD=$case SPARE_BAD_DB=$PWD/$work/$case.odb \
    openroad -exit -no_splash -threads 1 tests/cases/spares_bad/make_bad.tcl > "$work/$case.make.log" 2>&1
  if [[ ! -f $work/$case.odb ]]; then
    echo "spares bad: FAIL $case, no bad copy (see $work/$case.make.log)"
    failed=1
    continue
  fi
  if bash scripts/spare_check.sh "$work/$case.odb" > "$work/$case.log" 2>&1; then
    echo "spares bad: FAIL $case passed the spare check"
    failed=1
  elif ! grep -qF -f "tests/cases/spares_bad/$case.txt" "$work/$case.log"; then
    echo "spares bad: FAIL $case failed without the expected line"
    failed=1
  else
    echo "spares bad: $case fails as it should"
    grep -F -f "tests/cases/spares_bad/$case.txt" "$work/$case.log"
  fi
done
[[ $failed -eq 0 ]] && echo "spares bad: PASS"
[[ $failed -eq 0 ]]
