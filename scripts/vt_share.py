#!/usr/bin/env python3
"""Share of SLVT instances in a gate-level netlist of axc.

Counts the standard-cell instances of a structural Verilog netlist by threshold flavor (the
suffix _ASAP7_75t_L, _SL or _R of the cell name) and fails when SLVT exceeds the limit of the
specification (Targets: at most 25 % of instances). Taps, fillers and decaps are counted apart and
left out of the share, since they carry no logic; macros are left out too. A netlist with no
standard cell, or a cell line that cannot be read, fails.

Usage: vt_share.py NETLIST [--limit 0.25]
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"])
    args = parser.parse_args()

    flavors = Counter()
    physical = Counter()
    macros = 0
    unread = []
    modules = 0
    with open(args.netlist) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "module":
                modules += 1
            if words[0] in KEYWORDS or words[0].startswith((".", ")", "(")):
                continue
            match = CELL.match(line)
            if not match:
                continue
            cell = match.group(1)
            if cell in args.macro:
                macros += 1
                continue
            flavor = FLAVOR.match(cell)
            if not flavor:
                unread.append(f"{number}: {cell}")
                continue
            base, vt = flavor.groups()
            if base.startswith(PHYSICAL):
                physical[vt] += 1
            else:
                flavors[vt] += 1

    if modules != 1:
        sys.exit(f"vt_share: FAIL {args.netlist} holds {modules} modules; a flat netlist has one")
    if unread:
        sys.exit(f"vt_share: FAIL {len(unread)} instances of unknown cells, first {unread[0]}")
    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"vt_share: FAIL no standard-cell instance in {args.netlist}")
    share = flavors["SL"] / total
    print(f"vt_share: {args.netlist}")
    print(f"vt_share: {total} logic instances: LVT {flavors['L']}, SLVT {flavors['SL']}, RVT {flavors['R']}; "
          f"{sum(physical.values())} taps, fillers and decaps and {macros} macros left out")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} SLVT share {100 * share:.1f} % of instances (limit {100 * args.limit:.0f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
