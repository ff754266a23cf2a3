#!/usr/bin/env bash
set -euo pipefail
source_table=$(realpath "${1:?usage: make_table.sh INSTANCES_TSV}")
cd "$(dirname "$0")"

# The first row is renamed to an instance that the design lacks, and the last is cut after its
# fourth column.
{
    sed -n 1p "$source_table"
    sed -n 2p "$source_table" | awk -F'\t' 'BEGIN { OFS = "\t" } { $1 = "hold99999"; print }'
    sed -n 3,32p "$source_table"
    sed -n 33p "$source_table" | cut -f1-4
} > instances.tsv
