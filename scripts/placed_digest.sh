#!/usr/bin/env bash
# Placed-cell digest (flow/placed_digest.tcl).
# Usage: placed_digest.sh DATABASE [LISTING]
#        placed_digest.sh --record DATABASE RECORD SOURCE
#        placed_digest.sh --check DATABASE RECORD [REFERENCE]
# REFERENCE is the recorded database or its listing (plain or gzipped), used only to name the
# first instances that differ.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

fail() {
    echo "placed digest: FAIL $*"
    exit 1
}

usage() {
    echo "usage: placed_digest.sh DATABASE [LISTING]"
    echo "       placed_digest.sh --record DATABASE RECORD SOURCE"
    echo "       placed_digest.sh --check DATABASE RECORD [REFERENCE]"
    exit 2
}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LISTING OF DATABASE $1 INTO FILE $2
# It counts only when the session ends on its own summary and the file has that many lines.
listing() {
    local database=$1 out=$2 log=$work/session.log count
    [[ -f $database ]] || fail "no database $database"
    command -v openroad > /dev/null || fail "openroad is not installed"
    DIGEST_DB=$(realpath "$database") DIGEST_LISTING=$(realpath -m "$out") \
        openroad -exit -no_splash -threads 1 "$root/flow/placed_digest.tcl" > "$log" 2>&1
    local status=$? last
    last=$(tail -1 "$log")
    if [[ $status -ne 0 || $last != "placed digest: "*" instances listed" ]]; then
        tail -5 "$log"
        fail "the listing of $database stopped (exit $status)"
    fi
    count=${last#placed digest: }
    count=${count%% *}
    [[ $(wc -l < "$out") -eq $count ]] || fail "the listing of $database has not $count lines"
}

# SUMMARY OF LISTING $1: digest, cell count, then count and digest by master
summary() {
    local list=$1 master
    echo "digest $(sha256sum < "$list" | cut -d' ' -f1)"
    echo "cells $(wc -l < "$list")"
    mkdir -p "$work/masters"
    rm -f "$work"/masters/*
    awk -v dir="$work/masters" '{ print > (dir "/" $2) }' "$list"
    for master in $(ls "$work/masters" | LC_ALL=C sort); do
        echo "master $master $(wc -l < "$work/masters/$master") $(sha256sum < "$work/masters/$master" | cut -d' ' -f1)"
    done
}

# RECORD $1 read back; it fails on any line that it cannot parse
read_record() {
    local record=$1
    [[ -f $record ]] || fail "no record $record"
    awk '
        /^#/ || /^$/ { next }
        $1 == "digest" && NF == 2 && $2 ~ /^[0-9a-f]+$/ && length($2) == 64 { digests++; next }
        $1 == "cells" && NF == 2 && $2 ~ /^[0-9]+$/ { cells = $2; counts++; next }
        $1 == "master" && NF == 4 && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9a-f]+$/ && length($4) == 64 { sum += $3; next }
        { print "unparsed line " NR ": " $0; bad = 1 }
        END {
            if (digests != 1 || counts != 1) { print "not one digest and one cell count"; bad = 1 }
            else if (sum != cells) { print "the masters add up to " sum " cells, not " cells; bad = 1 }
            exit bad
        }' "$record" > "$work/record.log" || fail "record $record: $(head -1 "$work/record.log")"
    grep -v '^#' "$record" | grep -v '^$' > "$work/recorded.txt"
}

case ${1:-} in
--record)
    [[ $# -eq 4 ]] || usage
    database=$2 record=$3 source=$4
    listing "$database" "$work/listing.txt"
    {
        echo "# Written by scripts/placed_digest.sh --record (flow/placed_digest.tcl). Do not edit."
        echo "# Made from $source."
        echo "# The digest is the SHA-256 of the listing: a line \"name master x y orientation\" (DBU) for"
        echo "# every instance, sorted by name in byte order. Each master line has its count and the"
        echo "# SHA-256 of its own lines."
        summary "$work/listing.txt"
    } > "$work/record.txt"
    cp "$work/record.txt" "$record" || fail "cannot write $record"
    echo "placed digest: $(grep '^digest' "$record" | cut -d' ' -f2), $(grep '^cells' "$record" | cut -d' ' -f2) cells, recorded in $record"
    ;;
--check)
    [[ $# -eq 3 || $# -eq 4 ]] || usage
    database=$2 record=$3 reference=${4:-}
    read_record "$record"
    listing "$database" "$work/listing.txt"
    summary "$work/listing.txt" > "$work/found.txt"
    if cmp -s "$work/recorded.txt" "$work/found.txt"; then
        echo "placed digest: PASS $database, $(grep '^cells' "$work/found.txt" | cut -d' ' -f2) cells, digest $(grep '^digest' "$work/found.txt" | cut -d' ' -f2) as in $record"
        exit 0
    fi

    # Which masters differ, from the record alone
    echo "placed digest: $database does not match $record"
    echo "placed digest:   digest $(grep '^digest' "$work/found.txt" | cut -d' ' -f2), recorded $(grep '^digest' "$work/recorded.txt" | cut -d' ' -f2)"
    echo "placed digest:   cells $(grep '^cells' "$work/found.txt" | cut -d' ' -f2), recorded $(grep '^cells' "$work/recorded.txt" | cut -d' ' -f2)"
    awk '
        FNR == NR && $1 == "master" { recorded[$2] = $3; recorded_digest[$2] = $4; next }
        $1 == "master" { found[$2] = $3; found_digest[$2] = $4 }
        END {
            for (m in recorded) {
                if (!(m in found)) print "placed digest:   " m ": none, recorded " recorded[m]
                else if (found[m] != recorded[m]) print "placed digest:   " m ": " found[m] ", recorded " recorded[m]
                else if (found_digest[m] != recorded_digest[m]) print "placed digest:   " m ": " found[m] " as recorded, but placed otherwise"
            }
            for (m in found) if (!(m in recorded)) print "placed digest:   " m ": " found[m] ", none recorded"
        }' "$work/recorded.txt" "$work/found.txt" | LC_ALL=C sort | head -20

    # The first instances that differ, when the recorded listing can be rebuilt
    if [[ -n $reference ]]; then
        case $reference in
        *.odb) listing "$reference" "$work/reference.txt" ;;
        *.gz) gzip -dc "$reference" > "$work/reference.txt" || fail "cannot read $reference" ;;
        *) cp "$reference" "$work/reference.txt" || fail "cannot read $reference" ;;
        esac
        if [[ $(sha256sum < "$work/reference.txt" | cut -d' ' -f1) != $(grep '^digest' "$work/recorded.txt" | cut -d' ' -f2) ]]; then
            echo "placed digest:   $reference does not give the recorded digest, so no instances are named"
        else
            echo "placed digest:   first instances that differ (recorded -, found +):"
            diff --unchanged-line-format= --old-line-format='placed digest:   - %L' --new-line-format='placed digest:   + %L' \
                "$work/reference.txt" "$work/listing.txt" | head -10
        fi
    fi
    fail "$database is not placed as recorded in $record"
    ;;
-*)
    usage
    ;;
*)
    [[ $# -eq 1 || $# -eq 2 ]] || usage
    database=$1 out=${2:-$work/listing.txt}
    listing "$database" "$out"
    echo "placed digest: $(sha256sum < "$out" | cut -d' ' -f1)  $(wc -l < "$out") instances  $database"
    ;;
esac
