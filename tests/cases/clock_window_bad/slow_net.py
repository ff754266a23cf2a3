#!/usr/bin/env python3
"""Copy a SPEF with the net on one pin slowed (resistance and capacitance scaled) or dropped."""

import argparse
import os
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*END")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("pin", help="INSTANCE/PIN, e.g. bank[0].pair.east_sram.macro/clk")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--factor", type=float, help="scale the net's resistance and capacitance by this")
    group.add_argument("--drop", action="store_true", help="leave the net out")
    args = parser.parse_args()
    instance, _, pin = args.pin.rpartition("/")
    if not instance or not pin:
        sys.exit(f"slow_net: FAIL pin {args.pin} is not INSTANCE/PIN")

    # NAME MAP
    # The instance is looked for under its index and under its own name, so a SPEF without a
    # name map works too.
    keys = {plain(instance)}
    names = {}
    found = None
    with open(args.spef, errors="replace") as source, open(args.out, "w") as out:
        block = None
        in_map = False
        for line in source:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    found = emit(block, keys, pin, args, out) or found
                    block = None
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
                    if plain(fields[1]) == plain(instance):
                        keys.add(fields[0])
            if line.startswith("*D_NET"):
                block = [line]
                continue
            out.write(line)
    if block is not None or found is None:
        os.remove(args.out)
        sys.exit("slow_net: FAIL the SPEF ends inside a net" if block is not None else f"slow_net: FAIL no net reaches {args.pin}")
    change = "dropped" if args.drop else f"scaled by {args.factor:g}"
    print(f"slow_net: {change} net {names.get(found, plain(found))} on {args.pin}")


def emit(block, keys, pin, args, out):
    """Write one D_NET block, changed when it reaches the pin, and return its name when it did."""
    connections = []
    section = None
    for line in block[1:]:
        fields = line.split()
        if fields and fields[0] in SECTIONS:
            section = fields[0]
        elif section == "*CONN" and fields and fields[0] in ("*I", "*P"):
            connections.append(fields[1])
    if not any(node.rpartition(":")[0] in keys and node.rpartition(":")[2] == pin for node in connections):
        out.writelines(block)
        return None
    name = block[0].split()[1]
    if args.drop:
        return name

    # SCALED COPY
    header = block[0].split()
    out.write(f"{header[0]} {header[1]} {float(header[2]) * args.factor:g}\n")
    section = None
    for line in block[1:]:
        fields = line.split()
        if fields and fields[0] in SECTIONS:
            section = fields[0]
            out.write(line)
            continue
        if section in ("*CAP", "*RES") and len(fields) >= 3 and re.match(r"^\d+$", fields[0]):
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            out.write(" ".join(fields) + "\n")
            continue
        out.write(line)
    return name


if __name__ == "__main__":
    main()
