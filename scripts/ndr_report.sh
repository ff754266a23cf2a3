#!/usr/bin/env bash
# Nets with a non-default rule (flow/ndr_report.tcl): their rules in the final and the base
# database, whether their wires changed, and the spacing of their wires as routed in the final one.
# Usage: ndr_report.sh FINAL_DB BASE_DB [OUT]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

fail() {
    echo "ndr report: FAIL $*"
    exit 1
}

[[ $# -eq 2 || $# -eq 3 ]] || { echo "usage: ndr_report.sh FINAL_DB BASE_DB [OUT]"; exit 2; }
final_db=$1
base_db=$2
out=$(realpath -m "${3:-build/ndr_report}")
for file in "$final_db" "$base_db"; do
    [[ -f $file ]] || fail "no database $file"
done
command -v openroad > /dev/null || fail "openroad is not installed"
rm -rf "$out/final" "$out/base"
mkdir -p "$out/final" "$out/base" || fail "cannot write $out"

# BOTH DATABASES, ONE THREAD EACH, SIDE BY SIDE
# A session counts only when its log ends on the script's last line.
for side in final base; do
    database=$final_db
    [[ $side == base ]] && database=$base_db
    NDR_DB=$(realpath "$database") NDR_OUT=$out/$side \
        openroad -exit -no_splash -threads 1 "$root/flow/ndr_report.tcl" > "$out/$side.log" 2>&1 &
done
wait
for side in final base; do
    if [[ $(tail -1 "$out/$side.log") != "ndr report: spacing written" ]]; then
        tail -5 "$out/$side.log"
        fail "the $side session stopped"
    fi
done

# RULES AND WIRES
cut -d' ' -f1,2 "$out/base/rules.txt" | LC_ALL=C sort > "$out/base_rules.txt"
cut -d' ' -f1,2 "$out/final/rules.txt" | LC_ALL=C sort > "$out/final_rules.txt"
lost=$(LC_ALL=C join -v1 "$out/base_rules.txt" "$out/final_rules.txt" | wc -l)
gained=$(LC_ALL=C join -v2 "$out/base_rules.txt" "$out/final_rules.txt" | wc -l)
changed=$(LC_ALL=C join "$out/base_rules.txt" "$out/final_rules.txt" | awk '$2 != $3' | wc -l)
LC_ALL=C join -v1 "$out/base_rules.txt" "$out/final_rules.txt" | sed 's/^/ndr report: lost its rule: /'
LC_ALL=C join -v2 "$out/base_rules.txt" "$out/final_rules.txt" | sed 's/^/ndr report: rule only in the final database: /'
clocks=$(awk '$3 == "CLOCK"' "$out/final/rules.txt" | wc -l)
total=$(wc -l < "$out/final/rules.txt")
moved=$(diff <(LC_ALL=C sort "$out/base/shapes.txt") <(LC_ALL=C sort "$out/final/shapes.txt") | grep '^[<>]' | awk '{print $2}' | LC_ALL=C sort -u | wc -l)
echo "ndr report: $total nets with a rule in $final_db, $clocks of them clock nets; against $base_db $lost lost the rule, $gained gained one, $changed changed it"
echo "ndr report: wires of $moved of those nets differ from the base database"
for side in base final; do
    awk -v side=$side '{ on += $4; all += $5 } END { printf "ndr report: %s, %d of %d wire rectangles written under the rule\n", side, on, all }' "$out/$side/rules.txt"
done

# SPACING BY NET AND LAYER, FINAL AGAINST BASE
# Columns: net rule layer, then final and base smallest spacing (um), pairs under twice the
# layer's minimum, pairs on wiring under the rule, and the final nearest neighbour.
LC_ALL=C join <(awk '{ print $1 "|" $3, $2, $4, $5, $6, $7, $8 }' "$out/final/spacing.txt" | LC_ALL=C sort) \
    <(awk '{ print $1 "|" $3, $4, $6, $7 }' "$out/base/spacing.txt" | LC_ALL=C sort) \
    | awk '{ split($1, key, "|"); print key[1], $2, key[2], $3, $8, $4, $5, $9, $6, $10, $7 }' > "$out/spacing.txt"
[[ $(wc -l < "$out/spacing.txt") -eq $(wc -l < "$out/final/spacing.txt") ]] \
    || fail "the two databases do not list the same nets and layers"
echo "ndr report: nets whose spacing differs from the base database (net rule layer, final and base spacing, twice the minimum,"
echo "ndr report: pairs under it final and base, pairs on wiring under the rule final and base, final neighbour):"
awk '$4 != $5 || $7 != $8 { print "ndr report:   " $0 }' "$out/spacing.txt"

echo "ndr report: by layer: layer nets smallest_final smallest_base twice_minimum nets_close_final nets_close_base pairs_final pairs_base pairs_on_rule_base"
awk '
    { gsub(">", "", $4); gsub(">", "", $5) }
    !($3 in nets) { nets[$3] = 0; least[$3] = $4; least_base[$3] = $5 }
    {
        nets[$3]++; limit[$3] = $6
        if ($4 + 0 < least[$3] + 0) least[$3] = $4
        if ($5 + 0 < least_base[$3] + 0) least_base[$3] = $5
        if ($7 > 0) near[$3]++
        if ($8 > 0) near_base[$3]++
        pairs[$3] += $7; pairs_base[$3] += $8; on_rule_base[$3] += $10
    }
    END {
        for (layer in nets)
            printf "ndr report:   %s %d %s %s %s %d %d %d %d %d\n", layer, nets[layer], least[layer], least_base[layer], limit[layer],
                near[layer], near_base[layer], pairs[layer], pairs_base[layer], on_rule_base[layer]
    }' "$out/spacing.txt" | LC_ALL=C sort
echo "ndr report: written to $out"
