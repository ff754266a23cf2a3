"""Picture of the routed block from its GDS: signal and clock wiring on M2 to M7, macro outlines.

Environment: AXC_IMAGE_GDS (the GDS), AXC_IMAGE_DEF (its DEF, for the macro outlines and die),
AXC_IMAGE_PNG (output). Run with the Python that has the klayout module ($PYTHON_EXE).
M1 (cell-internal and rails), M8 and M9 (supply straps over the whole block) are left out.
"""
import os
import re

import klayout.db as db
import klayout.lay as lay

gds_file = os.environ["AXC_IMAGE_GDS"]
def_file = os.environ["AXC_IMAGE_DEF"]
png_file = os.environ["AXC_IMAGE_PNG"]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# GDS layer of each metal's drawing (ASAP7 layer map: M2 20/0 ... M7 70/0)
metals = {"M2": (20, 0x1f77b4), "M3": (30, 0x2ca02c), "M4": (40, 0xd62728),
          "M5": (50, 0x9467bd), "M6": (60, 0xff7f0e), "M7": (70, 0x17becf)}

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Macro outlines and the die from the DEF, on layers of their own.
sizes = {}
for name in os.listdir(lef_dir):
    if name.startswith("fakeram") and name.endswith(".lef"):
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
outline_layer = layout.layer(1000, 0)
die_layer = layout.layer(1001, 0)
top.shapes(die_layer).insert(db.DBox(*die))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+\S+\s+(fakeram\S*)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
count = 0
for master, x, y, orientation in placed.findall(components):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    top.shapes(outline_layer).insert(db.DBox(left, bottom, left + width, bottom + height))
    count += 1
if count != 16:
    raise SystemExit(f"routed_image: {count} macros in {def_file}, expected 16")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
entries = [(f"{number}/0@1", color, 0) for number, color in metals.values()]
entries += [("1000/0@1", 0x202020, 1), ("1001/0@1", 0x404040, 1)]
for source, color, hollow in entries:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 1 if hollow else 0
    node.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 3000, 480)
print(f"routed_image: {png_file}")
