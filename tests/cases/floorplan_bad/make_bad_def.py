#!/usr/bin/env python3
"""Write axc_bad.def, a small placed DEF that breaks the floorplan targets on purpose."""

# Each defect below must be reported by scripts/check_floorplan.py (see expected.txt):
# a row under the first macro, pair 3's west macro in R0, a pin on the north edge, an east port on
# the west edge, a pin on a vertical layer, a signal wire on M8, far too little cell area and no
# stitched chain.

lines = [
    "# Written by make_bad_def.py.",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN axc ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 494262 74520 ) ;",
    "ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3000 BY 1 STEP 54 0 ;",
    "ROW ROW_1 asap7sc7p5t 2160 72090 N DO 9073 BY 1 STEP 54 0 ;",
]

components = []
for pair in range(8):
    west = 102160 + pair * 45440
    east = west + 16720 + 12000
    components.append("- bank\\[%d\\].pair.west_sram.macro fakeram_256x64 + FIXED ( %d 2160 ) %s ;"
                      % (pair, west, "N" if pair == 3 else "FN"))
    components.append("- bank\\[%d\\].pair.east_sram.macro fakeram_256x64 + FIXED ( %d 2160 ) N ;" % (pair, east))
components.append("- predictor.pair0.error_q SDFHx1_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;")
lines.append("COMPONENTS %d ;" % len(components))
lines.extend(components)
lines.append("END COMPONENTS")

pins = [
    ("clk", "INPUT", "M4", 96, 37260),
    ("smp_valid", "INPUT", "M4", 20000, 74424),
    ("dm_valid", "OUTPUT", "M4", 96, 30000),
    ("ring_out_valid", "OUTPUT", "M5", 494166, 70000),
]
lines.append("PINS %d ;" % len(pins))
for name, direction, layer, x, y in pins:
    lines.append("- %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
    lines.append("  + PORT")
    lines.append("    + LAYER %s ( -96 -12 ) ( 96 12 )" % layer)
    lines.append("    + PLACED ( %d %d ) N ;" % (x, y))
lines.append("END PINS")

lines += [
    "NETS 2 ;",
    "- clk ( PIN clk ) ( predictor.pair0.error_q CLK ) + USE SIGNAL",
    "  + ROUTED M8 ( 96 37260 ) ( 20000 * ) ;",
    "- dm_valid ( PIN dm_valid ) ( predictor.pair0.error_q QN ) + USE SIGNAL ;",
    "END NETS",
    "END DESIGN",
]

with open("axc_bad.def", "w") as handle:
    handle.write("\n".join(lines) + "\n")
