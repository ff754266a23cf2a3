#!/usr/bin/env python3
import re
import sys

HEADER = re.compile(r"chain (\d+): (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\], (inverting|not inverting)$")


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                index, length, scan_in, scan_out, polarity = match.groups()
                if not int(index) == int(scan_in) == int(scan_out) == len(chains):
                    sys.exit(f"{path}:{number}: chain out of order: {line}")
                chains.append({"length": int(length), "invert": polarity == "inverting", "flops": []})
            elif chains and line and not line.startswith("chain ") and not any(c.isspace() for c in line):
                chains[-1]["flops"].append(line)
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def read_flops(path):
    flops = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("live", "tied", "open"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            name, master, state, source = fields
            flops[name] = {"master": master, "state": state, "source": source}
    if not flops:
        sys.exit(f"{path}: no flops")
    return flops


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: chains.py SCAN_CHAINS_TXT CHAIN_COUNT FLOP_REPORT NETLIST_SCAN_FLOPS")
    chains = read_chains(sys.argv[1])
    if len(chains) != int(sys.argv[2]):
        sys.exit(f"{sys.argv[1]}: {len(chains)} chains, expected {sys.argv[2]}")
    flops = read_flops(sys.argv[3])
    scan_cells = int(sys.argv[4])
    findings = []

    # Every chain flop (SDFH, SDFL or a spare DFFHQNx1) has only the inverting output QN, so the
    # header's polarity must follow the count.
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            findings.append(f"chain {index}: header says {chain['length']} flops, {len(chain['flops'])} listed")
        if chain["invert"] != bool(chain["length"] % 2):
            findings.append(f"chain {index}: polarity disagrees with {chain['length']} flops")

    # CHAIN ENTRIES IN THE DATABASE
    seen = set()
    for index, chain in enumerate(chains):
        for name in chain["flops"]:
            if name in seen:
                findings.append(f"chain {index}: {name} is on a chain twice")
            seen.add(name)
            flop = flops.get(name)
            if flop is None:
                findings.append(f"chain {index}: {name} is not a flop of the database")
            elif re.match(r"SDF[HL]x", flop["master"]):
                continue
            elif not flop["master"].startswith("DFFHQNx1_"):
                findings.append(f"chain {index}: {name} is a {flop['master']}, neither a scan flop nor DFFHQNx1")
            elif flop["state"] != "live":
                findings.append(f"chain {index}: spare flop {name} has its clock {flop['state']} "
                                f"({flop['source']}), so it cannot shift")
            else:
                print(f"chain {index}: spare flop {name} stitched, clock from {flop['source']}", file=sys.stderr)

    # COUNT
    # Spare flops still clocked from their tie are not counted, and a live one must be on a chain.
    stitched = [name for name, flop in flops.items()
                if flop["master"].startswith("DFFHQNx1_") and flop["state"] == "live"]
    total = sum(chain["length"] for chain in chains)
    if scan_cells + len(stitched) != total:
        findings.append(f"{total} flops on the chains, {scan_cells} scan flops and {len(stitched)} "
                        f"clocked DFFHQNx1 in the netlist")
    for name in stitched:
        if name not in seen:
            findings.append(f"clocked DFFHQNx1 {name} is on no chain")

    if findings:
        for finding in findings[:20]:
            print(f"scan chains: {finding}", file=sys.stderr)
        if len(findings) > 20:
            print(f"scan chains: {len(findings) - 20} more findings", file=sys.stderr)
        sys.exit("scan chains: FAIL")
    print(f"scan chains: {scan_cells} scan flops and {len(stitched)} stitched spare flops on {total} chain places",
          file=sys.stderr)
    print(" ".join(f"+length{i}={c['length']} +invert{i}={int(c['invert'])}" for i, c in enumerate(chains))
          + f" +scan_flops={scan_cells + len(stitched)}")


if __name__ == "__main__":
    main()
