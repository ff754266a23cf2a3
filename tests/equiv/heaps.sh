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

for tool in yosys yosys-abc python3; do
  command -v $tool > /dev/null || { echo "HEAPS NOT PROVED: $tool not found"; exit 2; }
done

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

failures=0
report() {
  local name=$1 parameters=$2 verdict=$3
  [[ $verdict = PROVED* ]] || failures=$((failures + 1))
  printf '%-12s %-16s %s\n' "$name" "$parameters" "$verdict"
}

cec() {
  local name=$1 gold=$2 gate=$3
  timeout $((seconds + 30)) yosys-abc -c "cec -T $seconds $gold $gate" > "$out/$name.cec.log" 2>&1
  if grep -q "Networks are equivalent" "$out/$name.cec.log"; then
    echo PROVED
  elif grep -q "NOT EQUIVALENT" "$out/$name.cec.log"; then
    echo "DISPROVED, $(grep -m1 -o 'Output [0-9]*[^.]*' "$out/$name.cec.log")"
  else
    echo "UNDECIDED in $seconds s, see $out/$name.cec.log"
  fi
}

# Each side is flattened to single-bit gates, with the ports of the top.
synthesize() {
  local log=$1 top=$2 parameters=$3 files=$4 commands=$5
  yosys -q -l "$log" -p "read_slang $files --top $top $parameters; hierarchy -top $top; \
    rename $top top; flatten; proc; opt; techmap; opt -fast; opt_clean; $commands" > /dev/null 2>&1
}

# BUILDING BLOCKS AGAINST PLAIN ADDITION
for name in csa csa42; do
  if synthesize "$out/$name.gold.yosys.log" ${name}_reference "" "$new_files $here/heap_sums.sv" \
      "aigmap; write_aiger $out/$name.gold.aig" &&
    synthesize "$out/$name.gate.yosys.log" ${name}_sum "" "$new_files $here/heap_sums.sv" \
      "aigmap; write_aiger $out/$name.gate.aig"; then
    report $name "" "$(cec $name "$out/$name.gold.aig" "$out/$name.gate.aig")"
  else
    report $name "" "ERROR in synthesis, see $out/$name.*.yosys.log"
  fi
done

# OLD AGAINST NEW, SUM OF THE OUTPUT ROWS MODULO 2^22
# The full adders are extracted, and a cec of each side before and after
# extraction guards that step. The sums of the rows are then compared by
# rewriting (tests/equiv/rewrite.py).
heap() {
  local name=$1 module=$2 parameters=$3
  local side files verdict
  for side in old new; do
    files=${side}_files
    if ! synthesize "$out/$name.$side.yosys.log" "$module" "$parameters" "${!files}" \
        "design -save gates; aigmap; write_aiger $out/$name.$side.gates.aig; design -load gates; \
        extract_fa; opt_clean; write_json $out/$name.$side.json; \
        techmap; opt -fast; aigmap; write_aiger $out/$name.$side.adders.aig"; then
      report "$name" "$parameters" "ERROR in synthesis, see $out/$name.$side.yosys.log"
      return
    fi
    verdict=$(cec "$name.$side" "$out/$name.$side.gates.aig" "$out/$name.$side.adders.aig")
    if [[ $verdict != PROVED ]]; then
      report "$name" "$parameters" "ERROR, $side side against its extracted adders $verdict"
      return
    fi
  done
  verdict=$(timeout 120 python3 "$here/rewrite.py" --module top "$out/$name.old.json" "$out/$name.new.json" \
    2> "$out/$name.rewrite.log")
  report "$name" "$parameters" "${verdict:-ERROR in rewriting, see $out/$name.rewrite.log}"
}

heap heap_a axc_predictor_heap_a ""
heap heap_b axc_predictor_heap_b ""
for taps in 2 3 4 5; do
  heap tap_heap_$taps axc_predictor_tap_heap "-G OLDER_TAPS=$taps"
done

if ((failures)); then
  echo "HEAPS NOT PROVED: $failures of 8 comparisons"
  exit 1
fi
echo "HEAPS PROVED: 8 of 8 comparisons"
