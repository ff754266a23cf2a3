#!/usr/bin/env python3
"""Compares the clk skew of two clock reports: the ECO's may differ from release 1.4's by LIMIT ps.

Usage: skew_delta.py BEFORE.log AFTER.log LIMIT-PS
"""

import re
import sys

LINE = re.compile(r"^clock report: clk, all registers .* skew +(-?[0-9.]+) ps$")


def skew(path):
    found = [float(match.group(1)) for match in map(LINE.match, open(path, errors="replace").read().splitlines()) if match]
    if len(found) != 1:
        sys.exit(f"skew delta: FAIL {len(found)} clk skew lines in {path}, one expected")
    return found[0]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before, after, limit = skew(sys.argv[1]), skew(sys.argv[2]), float(sys.argv[3])
    delta = after - before
    verdict = "PASS" if abs(delta) <= limit else "FAIL"
    print(f"skew delta: {verdict} clk skew {before:.1f} ps before, {after:.1f} ps after, {delta:+.1f} ps (limit {limit:.1f} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
