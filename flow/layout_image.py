import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
def_file = os.environ["AXC_IMAGE_DEF"]
png_file = os.environ["AXC_IMAGE_PNG"]

# CELL SIZES

sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# PLACED DESIGN

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_place = re.compile(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("axc")
kinds = ("die", "cell", "flop", "macro", "pin")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(db.DBox(*die))

for master, x, y, orientation in placement.findall(components):
    if master.upper().startswith(("TAP", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith(("SDF", "DFF", "ICG")):
        kind = "flop"
    else:
        kind = "cell"
    left, bottom = int(x) / units, int(y) / units
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

for x, y in pin_place.findall(pins):
    left, bottom = int(x) / units, int(y) / units
    canvas.shapes(layers["pin"]).insert(db.DBox(left - 1.0, bottom - 0.15, left + 1.0, bottom + 0.15))

# RENDERING

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colors = {"die": 0x404040, "cell": 0xa8a8a8, "flop": 0xd08020, "macro": 0x2a5caa, "pin": 0xc02020}
for number, kind in enumerate(kinds, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = colors[kind]
    node.fill_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 400)
