#!/usr/bin/env python3
"""Write the integration notes' clock table from the clock report's logs at SS and FF."""

import re
import sys

ROWS = (
    ("clk", "all registers"),
    ("ring_clk", "all registers"),
)
PORTS = (
    ("``smp_*`` registers, from mean", "west inputs smp_*"),
    ("``fb_*`` registers, from mean", "west outputs fb_*"),
    ("``dm_*`` registers, from mean", "east outputs dm_*"),
)


def read(path):
    text = open(path, errors="replace").read()
    if "clock report: PASS" not in text:
        sys.exit(f"clock table: FAIL {path} has no passing clock report")
    figures = {}
    for clock, label in ROWS:
        match = re.search(rf"clock report: {clock}, {label}\s+(\d+) pins\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)\s+skew\s+(\S+) ps", text)
        if not match:
            sys.exit(f"clock table: FAIL no {clock} line in {path}")
        figures[clock] = match.groups()
    for name, label in PORTS:
        match = re.search(rf"clock report: {re.escape(label)} .*\(mean (\S+) ps from the clk mean\)", text)
        if not match:
            sys.exit(f"clock table: FAIL no {label} line in {path}")
        figures[name] = match.group(1)
    match = re.search(r"clock report: (\d+) SRAMs, from their stations: earliest (\S+) ps, latest (\S+) ps", text)
    if not match:
        sys.exit(f"clock table: FAIL no SRAM line in {path}")
    figures["sram"] = match.groups()
    return figures


def signed(value):
    return value.replace("-", "−")


def main():
    if len(sys.argv) != 4:
        sys.exit("clock table: FAIL usage: clock_table.py SLOW_LOG FAST_LOG RUN")
    slow, fast, run = read(sys.argv[1]), read(sys.argv[2]), sys.argv[3]
    if slow["clk"][0] != fast["clk"][0] or slow["ring_clk"][0] != fast["ring_clk"][0]:
        sys.exit("clock table: FAIL the two reports count different registers")
    rows = [
        (f"``clk``, {int(slow['clk'][0]):,} registers", "{1} / {2} / {3}".format(*slow["clk"]),
         "{1} / {2} / {3}".format(*fast["clk"])),
        ("(min / mean / max, ps)", "", ""),
        ("``clk`` skew", f"{slow['clk'][4]} ps", f"{fast['clk'][4]} ps"),
    ]
    for name, _ in PORTS:
        rows.append((name, f"{signed(slow[name])} ps", f"{signed(fast[name])} ps"))
    rows.append((f"``ring_clk``, {int(slow['ring_clk'][0]):,} registers", "{1} / {2} / {3}".format(*slow["ring_clk"]),
                 "{1} / {2} / {3}".format(*fast["ring_clk"])))
    rows.append(("SRAMs from their stations", f"{signed(slow['sram'][1])} to {signed(slow['sram'][2])} ps",
                 f"{signed(fast['sram'][1])} to {signed(fast['sram'][2])} ps"))
    widths = [max(len(row[i]) for row in rows + [("item", "SS 0.63 V 100 C", "FF")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Written by scripts/clock_table.py from the clock reports of run {run}; do not edit.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("item", "SS 0.63 V 100 C", "FF"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
