import re
import sys
from collections import defaultdict

import klayout.db as db


def fail(message):
    print(f"views check: layout FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_views_layout.py LEF GDS PORTS")
    lef_path, gds_path, ports_path = sys.argv[1:]
    ports = set(open(ports_path).read().split())
    if not ports:
        fail(f"no ports in {ports_path}")

    # LEF TEXT
    text = open(lef_path).read()
    size = re.search(r"^MACRO axc\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not size:
        fail(f"{lef_path} has no MACRO axc with a SIZE")
    if not re.search(r"^END axc\s*$", text, re.M) or not re.search(r"^END LIBRARY\s*$", text, re.M):
        fail(f"{lef_path} does not end the macro and the library")
    width, height = float(size.group(1)), float(size.group(2))

    # LEF IN KLAYOUT
    lef = db.Layout()
    try:
        lef.read(lef_path, db.LoadLayoutOptions())
    except RuntimeError as error:
        fail(f"{lef_path} not read: {error}")
    cells = [cell for cell in lef.each_cell() if cell.name == "axc"]
    if not cells:
        fail(f"{lef_path} gives no cell axc")
    box = cells[0].bbox()
    if abs(box.width() * lef.dbu - width) > 1e-3 or abs(box.height() * lef.dbu - height) > 1e-3:
        fail(f"LEF outline {box.width() * lef.dbu} x {box.height() * lef.dbu} um, SIZE {width} x {height} um")
    lef_pins = defaultdict(set)
    supplies = defaultdict(list)
    for index in lef.layer_indexes():
        name = lef.get_info(index).name
        for shape in cells[0].shapes(index).each():
            if name.endswith(".LABEL") and shape.is_text():
                lef_pins[shape.text.string].add(name.split(".")[0])
            elif name.endswith(".PIN") and name.split(".")[0] in ("M8", "M9"):
                supplies[name.split(".")[0]].append(shape.bbox())
    signals = set(lef_pins) - {"VDD", "VSS"}
    if signals != ports:
        fail(f"LEF pins and netlist ports differ: {sorted(signals ^ ports)[:8]}")
    if {"VDD", "VSS"} - set(lef_pins):
        fail("LEF has no VDD or VSS pin")
    print(f"views check: LEF macro axc {width:.3f} x {height:.3f} um, {len(signals)} signal pins "
          f"on {', '.join(sorted(set().union(*(lef_pins[p] for p in signals))))}, as the netlist's ports")
    for layer in sorted(supplies):
        boxes = supplies[layer]
        widths = sorted({round(min(b.width(), b.height()) * lef.dbu, 3) for b in boxes})
        upright = all(b.height() > b.width() for b in boxes)
        starts = sorted((b.left if upright else b.bottom) * lef.dbu for b in boxes)
        steps = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        print(f"views check: LEF supply {layer}: {len(boxes)} {'vertical' if upright else 'horizontal'} "
              f"straps of VDD and VSS, width {widths} um, start-to-start {steps} um")

    # GDS
    gds = db.Layout()
    try:
        gds.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path} not read: {error}")
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != "axc":
        fail(f"GDS top cells {[cell.name for cell in tops]}, expected axc alone")
    box = tops[0].bbox()
    if abs(box.width() * gds.dbu - width) > 1e-3 or abs(box.height() * gds.dbu - height) > 1e-3:
        fail(f"GDS extent {box.width() * gds.dbu} x {box.height() * gds.dbu} um, LEF {width} x {height} um")
    labels = set()
    for index in gds.layer_indexes():
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    if ports - labels:
        fail(f"GDS has no label for {sorted(ports - labels)[:8]}")
    print(f"views check: GDS top cell axc {box.width() * gds.dbu:.3f} x {box.height() * gds.dbu:.3f} um, "
          f"{gds.cells()} cells, a label for every port")
    print("views check: layout PASS")


if __name__ == "__main__":
    main()
