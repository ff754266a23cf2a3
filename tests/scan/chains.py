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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py SCAN_CHAINS_TXT CHAIN_COUNT")
    chains = read_chains(sys.argv[1])
    if len(chains) != int(sys.argv[2]):
        sys.exit(f"{sys.argv[1]}: {len(chains)} chains, expected {sys.argv[2]}")

    # An SDFH flop inverts, so the header's polarity must follow the count.
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {index}: header says {chain['length']} flops, {len(chain['flops'])} listed")
        if chain["invert"] != bool(chain["length"] % 2):
            sys.exit(f"chain {index}: polarity disagrees with {chain['length']} flops")

    print(" ".join(f"+length{i}={c['length']} +invert{i}={int(c['invert'])}" for i, c in enumerate(chains)))


if __name__ == "__main__":
    main()
