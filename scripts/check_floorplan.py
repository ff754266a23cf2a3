#!/usr/bin/env python3
"""Hold a placed DEF of axc and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
MACRO = "fakeram_256x64"
WEST_PORTS = ("clk", "rst_n", "ring_clk", "ring_rst_n", "smp_", "fb_", "ring_in_", "test_mode",
              "scan_en", "scan_in", "scan_out")
EAST_PORTS = ("dm_", "ring_out_")
UTILIZATION_BAND = 0.03  # allowed distance from AXC_UTILIZATION until the outline is frozen
ASPECT_BAND = 0.10       # allowed relative distance from AXC_ASPECT
CLOCK_BAND = 0.15        # clk within this share of the core height from mid-height


# READERS

def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) == 2 and words[0] == "SITE":
                    name = "SITE " + words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4)) if placed else None
        components[name] = (master, location)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            routed_layers.add(layer)
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL  " + message)

    def info(self, message):
        print("      " + message)


def macro_key(name):
    name = name.replace("west_", "0west_").replace("east_", "1east_")
    return [int(token) if token.isdigit() else token for token in re.split(r"(\d+)", name)]


def check_outline(design, settings, sizes, report):
    rows = design["rows"]
    if not rows:
        report.fail("outline: the DEF has no rows")
        return None
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows),
            max(row[2] for row in rows) + sizes["SITE " + rows[0][0]][1])
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["AXC_ASPECT"])
    report.info("outline: core %.3f x %.3f um, %.2f:1" % (width, height, width / height))
    if abs(width / height - aspect) > ASPECT_BAND * aspect:
        report.fail("outline: core aspect %.2f:1 is not %.0f:1 within %d %%" % (width / height, aspect, ASPECT_BAND * 100))

    cell_area = tap_area = macro_area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            report.fail("utilization: no LEF size for %s (%s)" % (master, name))
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(MACRO):
            macro_area += area
        elif master.startswith("TAPCELL"):
            tap_area += area
        else:
            cell_area += area
    core_area = width * height
    target = float(settings["AXC_UTILIZATION"])
    utilization = (cell_area + tap_area + macro_area) / core_area
    report.info("utilization: %.1f %% (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2), %.1f %% without taps"
                % (100 * utilization, cell_area, tap_area, macro_area, core_area,
                   100 * (cell_area + macro_area) / core_area))
    if abs(utilization - target) > UTILIZATION_BAND:
        report.fail("utilization: %.1f %% is outside %.0f %% +/- %.0f points"
                    % (100 * utilization, 100 * target, 100 * UTILIZATION_BAND))
    return core


def check_macros(design, settings, sizes, core, legal, report):
    macros = sorted(((location[0], name, location) for name, (master, location) in design["components"].items()
                     if master == MACRO and location), key=lambda item: item[0])
    unplaced = [name for name, (master, location) in design["components"].items() if master == MACRO and not location]
    for name in unplaced:
        report.fail("macros: %s is not placed" % name)
    if len(macros) != 16:
        report.fail("macros: %d placed %s, expected 16" % (len(macros), MACRO))
        return
    width, height = sizes[MACRO]
    channel = float(settings["AXC_CHANNEL"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    row_start = float(settings["AXC_ROW_START"])

    names_by_x = [name for _, name, _ in macros]
    if names_by_x != sorted(names_by_x, key=macro_key):
        report.fail("macros: west-to-east order differs from the bank pairs' order")
    if abs(macros[0][0] - core[0] - row_start) > 2.0:
        report.fail("macros: row starts at x = %.3f um, not about %.0f um into the core" % (macros[0][0] - core[0], row_start))
    if macros[-1][0] + width > core[2]:
        report.fail("macros: row ends beyond the core")
    for x, name, (_, y, orient) in macros:
        if abs(y - core[1]) > 0.001:
            report.fail("macros: %s is not flush with the south core edge (y = %.3f um)" % (name, y))
    for pair in range(8):
        (west_x, west, west_location), (east_x, east, east_location) = macros[2 * pair], macros[2 * pair + 1]
        if west_location[2] != "FN":
            report.fail("macros: pair %d west macro %s is %s, expected MY (FN)" % (pair, west, west_location[2]))
        if east_location[2] != "N":
            report.fail("macros: pair %d east macro %s is %s, expected R0 (N)" % (pair, east, east_location[2]))
        gap = east_x - (west_x + width)
        if abs(gap - channel) > 0.5:
            report.fail("macros: pair %d channel is %.3f um, expected %.1f um" % (pair, gap, channel))
        if pair < 7:
            back = macros[2 * pair + 2][0] - (east_x + width)
            if back < 0 or back >= 2 * halo_x:
                report.fail("macros: pairs %d and %d are %.3f um apart, not back to back" % (pair, pair + 1, back))
    report.info("macros: 16 in 8 pairs from x = %.3f to %.3f um" % (macros[0][0], macros[-1][0] + width))

    # Keep-outs: no row inside a halo, no cell centre inside a macro.
    boxes = [(x, location[1], x + width, location[1] + height) for x, _, location in macros]
    row_height = sizes["SITE " + design["rows"][0][0]][1]
    for site, x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + row_height)
        for box in boxes:
            if row[0] < box[2] + halo_x and box[0] - halo_x < row[2] and row[1] < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < row[3]:
                report.fail("keep-out: row at (%.3f, %.3f) enters the halo of a macro" % (x, y))
                break
    inside = 0
    for name, (master, location) in design["components"].items():
        if master == MACRO or not location or master not in sizes:
            continue
        centre_x = location[0] + sizes[master][0] / 2
        centre_y = location[1] + sizes[master][1] / 2
        if any(box[0] < centre_x < box[2] and box[1] < centre_y < box[3] for box in boxes):
            inside += 1
    if inside and legal:
        report.fail("keep-out: %d cells lie over macros" % inside)
    elif inside:
        report.info("keep-out: %d cells lie over macros before legalization, not judged" % inside)


def check_pins(design, core, report):
    die = design["die"]
    west, east = {}, {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["location"]:
            report.fail("pins: %s is not placed" % name)
            continue
        x, y = pin["location"]
        if y <= die[1] + 0.5 or y >= die[3] - 0.5:
            report.fail("pins: %s is on the %s edge" % (name, "south" if y <= die[1] + 0.5 else "north"))
            continue
        if x <= die[0] + 0.5:
            west[name] = y
        elif x >= die[2] - 0.5:
            east[name] = y
        else:
            report.fail("pins: %s is not on an edge" % name)
            continue
        if pin["layer"] not in HORIZONTAL_PIN_LAYERS:
            report.fail("pins: %s is on %s, not on a horizontal layer (%s)" % (name, pin["layer"], " ".join(sorted(HORIZONTAL_PIN_LAYERS))))
    for name in west:
        if not name.startswith(WEST_PORTS):
            report.fail("pins: %s is on the west edge but belongs east" % name)
    for name in east:
        if not name.startswith(EAST_PORTS):
            report.fail("pins: %s is on the east edge but belongs west" % name)
    report.info("pins: %d west, %d east" % (len(west), len(east)))

    if "clk" in west:
        middle = (core[1] + core[3]) / 2
        if abs(west["clk"] - middle) > CLOCK_BAND * (core[3] - core[1]):
            report.fail("pins: clk at y = %.3f um is not near mid-height (%.3f um)" % (west["clk"], middle))

    data = [y for name, y in west.items() if name.startswith(("smp_", "fb_"))]
    ring = [y for name, y in west.items() if name.startswith(("ring_in_", "ring_clk", "ring_rst_n"))]
    scan = [y for name, y in west.items() if name.startswith(("scan_", "test_mode"))]
    if data and ring and scan:
        ring_above = min(ring) > max(data) and max(scan) < min(data)
        ring_below = max(ring) < min(data) and min(scan) > max(data)
        if not (ring_above or ring_below):
            report.fail("pins: ring and scan pins are not at opposite ends of the west edge")

    def pair_ranges(edge, prefixes):
        ranges = []
        for pair in range(4):
            values = [y for name, y in edge.items() for prefix, bits in prefixes
                      if re.fullmatch(r"%s\[(\d+)\]" % prefix, name) and int(name[len(prefix) + 1:-1]) // bits == pair]
            ranges.append((min(values), max(values)) if values else None)
        return ranges

    for label, edge, prefixes in (("west", west, (("smp_data", 12), ("fb_error", 12), ("fb_decision", 4))),
                                  ("east", east, (("dm_soft", 12), ("dm_decision", 4)))):
        ranges = pair_ranges(edge, prefixes)
        if None in ranges:
            report.fail("pins: %s edge lacks a pair's data pins" % label)
            continue
        ordered = sorted(ranges)
        if any(ordered[i][1] > ordered[i + 1][0] for i in range(3)):
            report.fail("pins: %s edge mixes the pairs' bits" % label)
    ring_out = [y for name, y in east.items() if name.startswith("ring_out_")]
    dm = [y for name, y in east.items() if name.startswith("dm_")]
    if ring_out and dm and not (min(ring_out) > max(dm) or max(ring_out) < min(dm)):
        report.fail("pins: ring_out_* is not at an end of the east edge")
    return west


def check_layers(design, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ("M2", "M7"):
        report.fail("layers: signal routing is %s to %s, expected M2 to M7" % (low, high))
    top = LAYER_ORDER.index("M7")
    above = sorted(layer for layer in design["routed_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    if above:
        report.fail("layers: signal wiring on %s" % " ".join(above))
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > top:
            report.fail("layers: pin %s is on %s" % (name, pin["layer"]))
    report.info("layers: signals %s to %s, routed on %s" % (low, high, " ".join(sorted(design["routed_layers"])) or "nothing yet"))


def check_chains(design, settings, west, report):
    components = design["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))
    scan_flops = {name for name, (master, _) in components.items() if re.match(r"SDF[HL]x", master)}
    expected = int(settings["AXC_SCAN_CHAINS"])
    patterns = settings.get("AXC_SYNC_FIRST", "").split()

    def master(inst):
        return components[inst][0] if inst in components else ""

    def scan_enable_reaches(net, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == "scan_en":
                return True
        if depth > 12:
            return False
        for inst, pin in design["nets"].get(net, []):
            if master(inst).startswith(("BUF", "HB")) and pin == "Y":
                source = pin_net.get((inst, "A"))
                if source and scan_enable_reaches(source, depth + 1):
                    return True
        return False

    unconnected = [flop for flop in scan_flops if (flop, "SI") not in pin_net]
    if len(unconnected) == len(scan_flops):
        report.fail("chains: no scan flop has SI connected; the database is not stitched")
        return
    for flop in sorted(unconnected)[:5]:
        report.fail("chains: %s has no SI connection" % flop)
    bad_enable = [flop for flop in scan_flops if (flop, "SE") not in pin_net or not scan_enable_reaches(pin_net[(flop, "SE")])]
    if bad_enable:
        report.fail("chains: %d scan flops have SE off scan_en (first %s)" % (len(bad_enable), sorted(bad_enable)[0]))

    seen = set()
    for chain in range(expected):
        start, end = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        for name in (start, end):
            if name not in west:
                report.fail("chains: %s is not on the west edge" % name)
        net = design["pins"].get(start, {}).get("net")
        flops, last, finished = [], None, False
        for _ in range(len(scan_flops) + 10):
            step = None
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin == end:
                    finished = True
                elif pin == "SI" and inst in scan_flops:
                    if step:
                        report.fail("chains: chain %d forks at net %s" % (chain, net))
                    step = ("flop", inst)
                elif pin == "A" and master(inst).startswith(("BUF", "HB")):
                    output = pin_net.get((inst, "Y"))
                    if output and any((i == "PIN" and p == end) or (p == "SI" and i in scan_flops) for i, p in loads.get(output, [])):
                        step = ("through", inst, "Y")
                elif pin == "D" and master(inst).startswith(("DLL", "DHL")):
                    step = ("through", inst, "Q")
            if finished or not step:
                break
            if step[0] == "flop":
                flops.append(step[1])
                last = step[1]
                net = pin_net.get((step[1], "QN"))
            else:
                net = pin_net.get((step[1], step[2]))
        if not finished:
            report.fail("chains: chain %d from %s does not reach %s (%d flops traced)" % (chain, start, end, len(flops)))
            continue
        repeated = seen.intersection(flops)
        if repeated:
            report.fail("chains: chain %d repeats flops of another chain" % chain)
        seen.update(flops)
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in patterns):
            report.fail("chains: chain %d ends on synchronizer first stage %s" % (chain, last))
        report.info("chains: %d has %d flops, %s" % (chain, len(flops), "inverting" if len(flops) % 2 else "not inverting"))
    missing = scan_flops - seen
    if missing:
        report.fail("chains: %d scan flops are on no chain (first %s)" % (len(missing), sorted(missing)[0]))


def check_clocks(design, report):
    """Every register's clock pin is on a net that a tie does not drive. A spare flop waits on the tie
    of its own module until an ECO uses it, so exactly those are left out."""
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    spare_flops = 0
    unclocked = []
    for name, (master, _) in sorted(components.items()):
        if not re.match(r"(SDF|DFF|DLL|DHL)", master):
            continue
        net = pin_net.get((name, "CLK"))
        ties = [inst for inst, _ in design["nets"].get(net, []) if components.get(inst, ("",))[0].startswith("TIE")]
        if net and not ties:
            continue
        module = re.match(r"(spare_\d+)_", name)
        if module and ties == [module.group(1) + "_tielo"]:
            spare_flops += 1
        else:
            unclocked.append(name)
    for name in unclocked[:5]:
        report.fail("clocks: %s has %s" % (name, "its clock on a tie" if pin_net.get((name, "CLK")) else "no clock net"))
    if len(unclocked) > 5:
        report.fail("clocks: %d more registers without a clock" % (len(unclocked) - 5))
    report.info("clocks: %d spare flops on their own tie left out" % spare_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF written by the flow")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the platform's)")
    parser.add_argument("--unstitched", action="store_true", help="the DEF is from before scan stitching")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            sys.exit("check_floorplan: FLOW_HOME is not set and no --lef was given")
        lefs = glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        lefs.append(os.path.join(flow_home, "platforms", "asap7", "lef", MACRO + ".lef"))
    settings = read_config(args.config)
    for key in ("AXC_UTILIZATION", "AXC_ASPECT", "AXC_ROW_START", "AXC_CHANNEL", "AXC_SCAN_CHAINS",
                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            sys.exit("check_floorplan: %s is not set in %s" % (key, args.config))
    sizes = read_lef_sizes(lefs)
    if MACRO not in sizes:
        sys.exit("check_floorplan: no LEF for %s" % MACRO)
    design = read_def(args.def_file)

    report = Report()
    core = check_outline(design, settings, sizes, report)
    if core:
        check_macros(design, settings, sizes, core, not args.global_placement, report)
        west = check_pins(design, core, report)
    else:
        west = {}
    check_layers(design, settings, report)
    check_clocks(design, report)
    if args.unstitched:
        report.info("chains: not checked, the DEF is from before stitching")
    else:
        check_chains(design, settings, west, report)

    if report.failures:
        print("check_floorplan: %d failures" % len(report.failures))
        sys.exit(1)
    print("check_floorplan: clean")


if __name__ == "__main__":
    main()
