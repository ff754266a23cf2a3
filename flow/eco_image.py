"""Picture of the release 1.5 ECO's region: placed cells, the used spare cells and the wires of the
new and changed nets, from the rectangles that flow/eco_image.tcl writes.

Environment: IMAGE_RECTS (rectangles), IMAGE_PNG (output), IMAGE_WINDOW ("x0 y0 x1 y1" in um).
Run with the Python that has the klayout module ($PYTHON_EXE).
"""
import os

import klayout.db as db
import klayout.lay as lay

x0, y0, x1, y1 = (float(value) for value in os.environ["IMAGE_WINDOW"].split())

# Layer number, colour and hollow of each kind
kinds = {"cell": (1, 0xd8d8d8, True), "used": (2, 0xe00000, False)}
metal_colors = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0xff7f0e, "M7": 0x17becf}
for number, (metal, color) in enumerate(metal_colors.items()):
    kinds[f"new-{metal}"] = (10 + number, color, False)
    kinds[f"changed-{metal}"] = (20 + number, color, True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
count = 0
for line in open(os.environ["IMAGE_RECTS"]):
    words = line.split()
    if len(words) != 5 or words[0] not in layers:
        raise SystemExit(f"eco image: unread line {line.strip()!r}")
    top.shapes(layers[words[0]]).insert(db.DBox(*(float(value) for value in words[1:])))
    count += 1
if not any(top.shapes(layers["used"]).each()):
    raise SystemExit("eco image: no used spare cell in the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, color, hollow) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 1 if hollow else 0
    node.width = 1 if hollow else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 2000
view.save_image(os.environ["IMAGE_PNG"], width, int(width * (y1 - y0) / (x1 - x0)))
print(f"eco image: {count} rectangles, {os.environ['IMAGE_PNG']}")
