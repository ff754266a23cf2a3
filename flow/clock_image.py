"""Picture of the clk network from flow/clock_map.tcl's table: every net as lines from its driver to
its loads, coloured by depth, leaf nets (registers, macros and dummy loads only) in grey, macros
outlined.

Environment: AXC_IMAGE_TSV (the clock map), AXC_IMAGE_DEF (a DEF of the same database, for the die
and macros; the macro is 16.72 x 42.0 um), AXC_IMAGE_PNG (output). Run with the Python that has the klayout module ($PYTHON_EXE).
"""
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

tsv_file = os.environ["AXC_IMAGE_TSV"]
def_file = os.environ["AXC_IMAGE_DEF"]
png_file = os.environ["AXC_IMAGE_PNG"]

# DIE AND MACROS
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
die_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1000, 0)
top.shapes(die_layer).insert(db.DBox(*die))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+\S+\s+(fakeram\S*)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
macros = 0
for master, x, y in placed.findall(components):
    left, bottom = int(x) / units, int(y) / units
    top.shapes(macro_layer).insert(db.DBox(left, bottom, left + 16.72, bottom + 42.0))
    macros += 1
if macros != 16:
    raise SystemExit(f"clock_image: {macros} macros in {def_file}, expected 16")

# NETS
# A net whose loads are all registers or macros is a leaf; the others are drawn by depth.
rows = list(csv.DictReader(open(tsv_file), delimiter="\t"))
if not rows:
    raise SystemExit(f"clock_image: no clock net in {tsv_file}")
leaf = {}
for row in rows:
    leaf[row["net"]] = leaf.get(row["net"], True) and row["load_kind"] in ("register", "macro", "dummy")
palette = [0xd62728, 0xff7f0e, 0x2ca02c, 0x1f77b4, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x000000]
layers = {}
for row in rows:
    depth = int(row["depth"])
    key = "leaf" if leaf[row["net"]] else min(depth, len(palette) - 1)
    if key not in layers:
        layers[key] = layout.layer(2000 if key == "leaf" else 2001 + key, 0)
    start = db.DPoint(float(row["driver_x"]), float(row["driver_y"]))
    end = db.DPoint(float(row["load_x"]), float(row["load_y"]))
    width = 0.1 if key == "leaf" else 0.35
    top.shapes(layers[key]).insert(db.DPath([start, end], width))
    if row["load_kind"] in ("cell", "gate"):
        top.shapes(layers[key]).insert(db.DBox(end.x - 0.8, end.y - 0.8, end.x + 0.8, end.y + 0.8))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
entries = [("2000/0@1", 0xb0b0b0)] + [(f"{2001 + key}/0@1", palette[key]) for key in sorted(k for k in layers if k != "leaf")]
entries += [("1000/0@1", 0x202020), ("1001/0@1", 0x404040)]
for source, color in entries:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 1 if source.startswith("100") else 0
    node.width = 2 if source.startswith("100") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 3000, 480)
print(f"clock_image: {len(rows)} loads on {len(leaf)} nets, {png_file}")
