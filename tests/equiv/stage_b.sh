#!/bin/bash
# usage: stage_b.sh [FOLDER]   FOLDER replaces rtl/ for the files it holds
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/equiv
new=${1:-rtl}
[[ $new = /* ]] || new=$root/$new
out=$root/build/equiv/stage_b_$(basename "$new")
seconds=20
rm -rf "$out"
mkdir -p "$out"
cd "$root" || exit 2

for tool in yosys yosys-abc timeout; do
  command -v $tool > /dev/null || { echo "STAGE B NOT PROVED: $tool not found"; exit 2; }
done

# SOURCES
sources=""
for name in recode rows csa csa42 heap_a heap_b tap_heap pair; do
  file=axc_predictor_$name.sv
  if [[ -f $new/$file ]]; then sources="$sources $new/$file"; else sources="$sources rtl/$file"; fi
done

failures=0
total=0
report() {
  local name=$1 parameters=$2 verdict=$3
  total=$((total + 1))
  [[ $verdict = PROVED* ]] || failures=$((failures + 1))
  printf '%-12s %-16s %s\n' "$name" "$parameters" "$verdict"
}

# A counterexample is reported by the names of the outputs that differ.
cec() {
  local name=$1 gold=$2 gate=$3
  local log=$out/$name.cec.log names="" output
  timeout $((seconds + 30)) yosys-abc -c "cec -T $seconds $gold $gate" > "$log" 2>&1
  if grep -q "Networks are equivalent" "$log"; then
    echo PROVED
  elif grep -q "NOT EQUIVALENT" "$log"; then
    for output in $(grep -m1 -o 'Verification failed for.*' "$log" | grep -o 'po[0-9]*'); do
      names="$names $(awk -v index_=$((10#${output#po})) \
        '$1 == "output" && $2 == index_ {print $4 "[" $3 "]"}' "$out/$name.plain.map")"
    done
    echo "DISPROVED,${names:- see $log}"
  else
    echo "UNDECIDED in $seconds s, see $log"
  fi
}

# ONE SIDE OF A COMPARISON
# Each register is cut into a free input (name_q) and an output (name_d), so
# the comparison covers one cycle of all the pair logic. The stage B tree, and
# the older-tap register when rows_module is given, are replaced by free words.
# opt -mux_undef removes the unreachable x branches that proc leaves in the
# reset muxes, because write_aiger accepts no x.
side() {
  local name=$1 taps=$2 sums_module=$3 rows_module=$4
  local rows_commands="" rows_port=""
  if [[ -n $rows_module ]]; then
    rows_commands="select -set rows w:tap_stage %ci1:+\$dff[Q] t:\$dff %i; select -assert-count 1 @rows; \
      setparam -type $rows_module -unset WIDTH -unset CLK_POLARITY @rows; rename -wire -suffix _rows @rows;"
    rows_port="select -assert-count 1 w:tap_stage_rows.words; expose -input w:tap_stage_rows.words;"
  fi
  timeout 120 yosys -q -l "$out/$name.yosys.log" -p "\
    read_slang $sources --top axc_predictor_pair -G OLDER_TAPS=$taps --blackboxed-module axc_predictor_heap_b; \
    read_slang $here/stage_b_sum.sv --top free_sums_plain --top free_sums_added --top free_rows_plain --top free_rows_added; \
    cd axc_predictor_pair; \
    $rows_commands \
    expose -evert-dff -sep _ t:\$dff; delete t:\$dff; \
    select -assert-count 1 t:axc_predictor_heap_b; \
    chtype -set $sums_module t:axc_predictor_heap_b; \
    cd; hierarchy -top axc_predictor_pair; flatten; \
    select -assert-count 1 w:heap_b.words; expose -input w:heap_b.words; \
    $rows_port \
    opt -mux_undef; check -assert; \
    select -assert-count 1 o:soft_value_d; select -assert-count 1 o:error_d; \
    select -assert-count 1 o:tap_term_d; select -assert-count 1 o:error_next; \
    techmap; opt -fast; aigmap; write_aiger -map $out/$name.map $out/$name.aig" > /dev/null 2>&1
}

# PLAIN WORDS AGAINST THEIR SUM
compare() {
  local name=$1 taps=$2 plain_sums=$3 added_sums=$4 plain_rows=$5 added_rows=$6
  local parameters="OLDER_TAPS=$taps"
  local stem=$name.$taps
  if ! side "$stem.plain" "$taps" "$plain_sums" "$plain_rows" ||
    ! side "$stem.added" "$taps" "$added_sums" "$added_rows"; then
    report "$name" "$parameters" "ERROR in synthesis, see $out/$stem.*.yosys.log"
    return
  fi
  if ! cmp -s "$out/$stem.plain.map" "$out/$stem.added.map"; then
    report "$name" "$parameters" "ERROR, the two sides have different ports, see $out/$stem.*.map"
    return
  fi
  report "$name" "$parameters" "$(cec "$stem" "$out/$stem.plain.aig" "$out/$stem.added.aig")"
}

# Stage B and the older-tap sum do not use OLDER_TAPS, but the pair is
# elaborated at every value that the trees are proved at.
for taps in 2 3 4 5; do
  compare stage_b $taps free_sums_plain free_sums_added "" ""
  compare tap_sum $taps free_sums_plain free_sums_plain free_rows_plain free_rows_added
done

if ((failures)); then
  echo "STAGE B NOT PROVED: $failures of $total"
  exit 1
fi
echo "STAGE B PROVED: $total of $total"
