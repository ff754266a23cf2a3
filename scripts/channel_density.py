#!/usr/bin/env python3
"""Cell density of each pair channel between face-to-face macros, from a placed DEF."""

import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
sizes = {}
for name in os.listdir(platform):
    if name.endswith(".lef"):
        macro = None
        for line in open(os.path.join(platform, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
macros, cells = [], []
for name, master, x, y, orientation in placement.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    (macros if master.startswith("fakeram") else cells).append((name, master, box))
if len(macros) != 16:
    sys.exit(f"channel_density: found {len(macros)} macros, expected 16")

# Channels lie between the west (mirrored) and east macro of each pair.
macros.sort(key=lambda item: item[2][0])
print(f"{'pair':>4} {'channel x (um)':>18} {'rows um2':>9} {'cells um2':>10} {'density':>8}")
for pair in range(8):
    west, east = macros[2 * pair][2], macros[2 * pair + 1][2]
    left, right, top = west[2], east[0], max(west[3], east[3])
    area = (right - left) * (top - west[1])
    used = 0.0
    for _, master, (x0, y0, x1, y1) in cells:
        if master.upper().startswith(("TAP", "FILLER", "DECAP")):
            continue
        overlap = max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top) - max(y0, west[1]))
        used += overlap
    print(f"{pair:>4} {left:8.2f} to {right:7.2f} {area:9.1f} {used:10.1f} {100 * used / area:7.1f}%")
