#!/bin/bash
# usage: heaps.sh [FOLDER]   FOLDER replaces rtl/ for the new modules it holds
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/equiv
new=${1:-rtl}
[[ $new = /* ]] || new=$root/$new
out=$root/build/equiv/$(basename "$new")
seconds=20
rm -rf "$out"
mkdir -p "$out/old" "$out/new"
cd "$root" || exit 2

# MODULES
# The generated heaps are taken from commit 8fc6c8b.
for name in heap_a heap_b tap_heap; do
  git show 8fc6c8b:rtl/axc_predictor_$name.sv > "$out/old/axc_predictor_$name.sv" || exit 2
done
for name in csa csa42 heap_a heap_b tap_heap; do
  file=axc_predictor_$name.sv
  if [[ -f $new/$file ]]; then cp "$new/$file" "$out/new/$file"; else cp "rtl/$file" "$out/new/$file"; fi
done
old_files="$out/old/axc_predictor_heap_a.sv $out/old/axc_predictor_heap_b.sv $out/old/axc_predictor_tap_heap.sv"
new_files="$out/new/axc_predictor_csa.sv $out/new/axc_predictor_csa42.sv $out/new/axc_predictor_heap_a.sv $out/new/axc_predictor_heap_b.sv $out/new/axc_predictor_tap_heap.sv"

# Each side is flattened to an AIG with the same ports, named top.
aig() {
  local name=$1 top=$2 parameters=$3 files=$4
  yosys -q -l "$out/$name.yosys.log" -p "read_slang $files $here/heap_sums.sv --top $top $parameters; \
    hierarchy -top $top; rename $top top; flatten; proc; opt; techmap; opt -fast; abc -g AND; \
    opt_clean; write_aiger $out/$name.aig" > /dev/null 2>&1
}

failures=0
prove() {
  local name=$1 parameters=$2 gold_top=$3 gold=$4 gate_top=$5 gate=$6
  local verdict
  if ! aig "$name.gold" "$gold_top" "$parameters" "$gold" || ! aig "$name.gate" "$gate_top" "$parameters" "$gate"; then
    verdict="ERROR in synthesis, see $out/$name.*.yosys.log"
  else
    timeout $((seconds + 30)) yosys-abc -c "cec -T $seconds $out/$name.gold.aig $out/$name.gate.aig" \
      > "$out/$name.cec.log" 2>&1
    if grep -q "Networks are equivalent" "$out/$name.cec.log"; then
      verdict=PROVED
    elif grep -q "NOT EQUIVALENT" "$out/$name.cec.log"; then
      verdict="DISPROVED, $(grep -m1 -o 'Output [0-9]*[^.]*' "$out/$name.cec.log")"
    else
      verdict="UNDECIDED in $seconds s"
    fi
  fi
  [[ $verdict = PROVED ]] || failures=$((failures + 1))
  printf '%-12s %-16s %s\n' "$name" "$parameters" "$verdict"
}

# BUILDING BLOCKS AGAINST PLAIN ADDITION
prove csa "" csa_reference "$new_files" csa_sum "$new_files"
prove csa42 "" csa42_reference "$new_files" csa42_sum "$new_files"

# OLD AGAINST NEW, SUM OF THE CARRY-SAVE ROWS MODULO 2^22
prove heap_a "" heap_a_sum "$old_files" heap_a_sum "$new_files"
prove heap_b "" heap_b_sum "$old_files" heap_b_sum "$new_files"
for taps in 2 3 4 5; do
  prove tap_heap_$taps "-G OLDER_TAPS=$taps" tap_heap_sum "$old_files" tap_heap_sum "$new_files"
done

if ((failures)); then
  echo "HEAPS NOT PROVED: $failures of 8 comparisons"
  exit 1
fi
echo "HEAPS PROVED: 8 of 8 comparisons"
