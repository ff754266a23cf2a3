#!/usr/bin/env python3
import re
import sys

from chains import read_chains


def instance(netlist, name):
    match = re.search(r"^ \w+ \\?" + re.escape(name) + r" +\(", netlist, re.M)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    end = netlist.index(");", match.end())
    scan_input = re.search(r"\.SI\(([^()]*)\)", netlist[match.end():end])
    if not scan_input:
        sys.exit(f"break_chain: {name} has no SI pin")
    return match.end() + scan_input.start(1), match.end() + scan_input.end(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: break_chain.py NETLIST_IN NETLIST_OUT SCAN_CHAINS_TXT CHAIN")
    source, target, report, chain = sys.argv[1:]
    flops = read_chains(report)[int(chain)]["flops"]
    with open(source) as file:
        netlist = file.read()

    # The middle flop takes its predecessor's SI net, so the predecessor drops out of the chain.
    position = len(flops) // 2
    names = [flop.replace("\\", "") for flop in flops[position - 1:position + 1]]
    start, end = instance(netlist, names[0])
    bypass = netlist[start:end]
    start, end = instance(netlist, names[1])
    print(f"break_chain: chain {chain} flop {position} ({names[1]}) now takes SI from {bypass.strip()}")
    with open(target, "w") as file:
        file.write(netlist[:start] + bypass + netlist[end:])


if __name__ == "__main__":
    main()
