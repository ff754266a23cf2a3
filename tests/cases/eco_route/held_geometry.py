#!/usr/bin/env python3
# Usage: held_geometry.py INPUT.def SCRATCH.def
import os
import sys

import klayout.db as db

LAYERS = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]


def load(path):
    """Wires, special wires and vias of a DEF, flattened per layer, without the cells' own shapes."""
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEFs by absolute path: read from another folder, the flow's layer properties file misses
    # them and the vias are lost with warnings only.
    config.lef_files = [os.path.join(lef, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    config.dbu = 0.001
    config.read_lef_with_def = False
    # Cells stay empty, so only the DEF's own wiring is compared.
    config.macro_resolution_mode = 2
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    regions = {}
    for name in LAYERS:
        index = layout.find_layer(name)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions[name] = region.merged()
    return regions


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: held_geometry.py INPUT.def SCRATCH.def")
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    failed = False
    for name in LAYERS:
        xor = before[name] ^ after[name]
        print(f"held geometry: {name} {before[name].area() / 1e6:.3f} um2 in the input, "
              f"{after[name].area() / 1e6:.3f} um2 in the scratch session, xor {xor.area() / 1e6:.6f} um2")
        if not xor.is_empty():
            failed = True
    for name in ("M2", "M3", "V1", "V2"):
        if before[name].is_empty():
            print(f"held geometry: FAIL no {name} shapes read, so the LEFs or vias were not found")
            failed = True
    print("held geometry: FAIL" if failed else "held geometry: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
