#!/usr/bin/env python3
"""Gap percentiles of the scan links in a hold gap table, by leaf and by estimate."""

import csv
import sys

COLUMNS = ("class", "mode", "same_leaf", "slack_estimate", "gap", "eco_change")


def rank(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100 * (len(ordered) - 1))))]


def main():
    if len(sys.argv) != 3:
        sys.exit("scan link gap: FAIL usage: scan_link_gap.py HOLD_GAP_TSV ESTIMATE_BOUND_PS")
    bound = float(sys.argv[2])
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in COLUMNS):
        sys.exit(f"scan link gap: FAIL {sys.argv[1]} is no hold gap table")
    links = [row for row in rows if row["class"] == "scan link" and row["mode"] == "shift" and row["eco_change"] == "-"]

    # PERCENTILES
    print(f"scan link gap: {'links (not touched by the ECO)':42s} {'count':>6s} {'p95':>6s} {'p99':>6s} {'p99.9':>6s}")
    for label, leaf, capped in (("inside one leaf", "1", False), ("inside one leaf, estimate under bound", "1", True),
                                ("between leaves", "0", False), ("between leaves, estimate under bound", "0", True)):
        gaps = [float(row["gap"]) for row in links
                if row["same_leaf"] == leaf and (not capped or float(row["slack_estimate"]) < bound)]
        if not gaps:
            sys.exit(f"scan link gap: FAIL no link {label}")
        print(f"scan link gap: {label:42s} {len(gaps):6d} {rank(gaps, 95):6.1f} {rank(gaps, 99):6.1f} {rank(gaps, 99.9):6.1f}")
    print(f"scan link gap: estimate bound {bound:g} ps")


if __name__ == "__main__":
    main()
