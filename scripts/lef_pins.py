#!/usr/bin/env python3
"""Pins of a block's LEF macro, one line per shape: name, direction, use, layer and rectangle in DBU.

lef_pins.py LEF prints the list, lef_pins.py LEF --write LIST [--source TEXT] writes it with a header
that names its source, and lef_pins.py LEF --check LIST compares the LEF's list against a committed
one and fails on any difference.
"""

import argparse
import sys

HEADER = ("# Pins of {source}, written by scripts/lef_pins.py. Do not edit.\n"
          "# name direction use layer x1 y1 x2 y2 (DBU)\n")


def fail(message):
    print(f"lef pins: FAIL {message}")
    sys.exit(1)


def pin_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    dbu = None
    macros = 0
    lines = []
    pin = direction = use = layer = None
    in_port = in_obs = False
    shapes = 0
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        where = f"{path} line {number}"
        if head == "DATABASE" and words[1:2] == ["MICRONS"]:
            dbu = int(words[2])
        elif head == "MACRO":
            macros += 1
        elif head == "OBS":
            in_obs = True
        elif head == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif in_obs:
            continue
        elif head == "PIN":
            if pin is not None:
                fail(f"pin {words[1]} starts inside pin {pin} ({where})")
            pin, direction, use, shapes = words[1], None, "-", 0
        elif pin is None:
            continue
        elif head == "DIRECTION":
            direction = words[1]
        elif head == "USE":
            use = words[1]
        elif head == "PORT":
            in_port, layer = True, None
        elif head == "LAYER" and in_port:
            layer = words[1]
        elif head == "RECT" and in_port:
            if dbu is None:
                fail(f"a rectangle comes before the units ({where})")
            if layer is None:
                fail(f"a rectangle of pin {pin} has no layer ({where})")
            values = [word for word in words[1:] if word != ";"]
            if len(values) != 4:
                fail(f"unparsed rectangle of pin {pin} ({where}): {raw.strip()}")
            try:
                box = [round(float(value) * dbu) for value in values]
            except ValueError:
                fail(f"unparsed rectangle of pin {pin} ({where}): {raw.strip()}")
            lines.append(f"{pin} {direction} {use} {layer} {' '.join(map(str, box))}")
            shapes += 1
        elif head in ("POLYGON", "VIA") and in_port:
            fail(f"pin {pin} has a {head} shape, which this script does not read ({where})")
        elif head == "END" and in_port:
            in_port = False
        elif head == "END" and words[1:2] == [pin]:
            if direction is None:
                fail(f"pin {pin} has no direction ({where})")
            if not shapes:
                fail(f"pin {pin} has no shape ({where})")
            pin = None
    if macros != 1:
        fail(f"{path} holds {macros} macros, not one")
    if pin is not None:
        fail(f"{path} ends inside pin {pin}")
    if not lines:
        fail(f"no pin found in {path}")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--write", metavar="LIST")
    parser.add_argument("--check", metavar="LIST")
    parser.add_argument("--source", metavar="TEXT")
    args = parser.parse_args()
    lines = pin_lines(args.lef)
    pins = len({line.split()[0] for line in lines})

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(HEADER.format(source=args.source or args.lef))
            handle.write("\n".join(lines) + "\n")
        print(f"lef pins: {pins} pins, {len(lines)} shapes written to {args.write}")
        return 0
    if not args.check:
        print("\n".join(lines))
        return 0

    try:
        with open(args.check) as handle:
            recorded = sorted(line.strip() for line in handle if line.strip() and not line.startswith("#"))
    except OSError as error:
        fail(f"cannot read {args.check}: {error.strerror}")
    if not recorded:
        fail(f"no pin in {args.check}")
    missing = sorted(set(recorded) - set(lines))
    extra = sorted(set(lines) - set(recorded))
    for line in missing[:20]:
        print(f"lef pins: only in {args.check}: {line}")
    for line in extra[:20]:
        print(f"lef pins: only in {args.lef}: {line}")
    if missing or extra or len(lines) != len(recorded):
        fail(f"{args.lef} differs from {args.check} in {len(missing) + len(extra)} shapes")
    print(f"lef pins: {pins} pins, {len(lines)} shapes equal to {args.check}")
    print("lef pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
