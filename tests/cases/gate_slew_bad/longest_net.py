#!/usr/bin/env python3
"""Print the clock gate pin whose net carries the most capacitance in a SPEF."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("longest_net: FAIL usage: longest_net.py CHECK_LOG SPEF")
    log, spef = sys.argv[1:]

    # GATES AND THEIR NETS
    nets = {}
    for line in open(log, errors="replace"):
        match = re.match(r"gate clock slew:\s+(\S+/CLK)\s+[0-9.]+ ps\s+net (\S+)$", line.rstrip())
        if match:
            nets[match.group(2)] = match.group(1)
    if not nets:
        sys.exit(f"longest_net: FAIL no gate with its net in {log}")

    # TOTAL CAPACITANCE OF EACH NET
    names = {}
    totals = {}
    for line in open(spef, errors="replace"):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1].replace("\\", "")
        elif fields[:1] == ["*D_NET"] and len(fields) == 3:
            name = names.get(fields[1], fields[1].replace("\\", ""))
            if name in nets:
                totals[name] = float(fields[2])
    missing = sorted(set(nets) - set(totals))
    if missing:
        sys.exit(f"longest_net: FAIL no D_NET for {', '.join(missing)} in {spef}")

    net = max(totals, key=totals.get)
    print(f"{nets[net]} {net} {totals[net]:g}")


if __name__ == "__main__":
    main()
