#!/usr/bin/env python3
"""Sign-off of the built design and the project's own checks on it, with a closing count.

Run by `make signoff` after the flow has written the GDS and the views. `signoff run` counts as
passed when its verdict is SIGNOFF PASS or SIGNOFF OPEN (every miss on the pending list).
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ci import run  # noqa: E402

CORES = os.environ.get("NUM_CORES", "8")
RESULTS = "build/flow/results/asap7/axc/base"
FINAL = "build/flow/results/asap7/axc/eco"
PARASITICS = "build/signoff/axc/parasitics"
OUT = "build/full"
DIGEST = os.path.join(OUT, "placed.sha256")


def main():
    os.makedirs("build/ci", exist_ok=True)
    os.makedirs(OUT, exist_ok=True)
    results = {}
    results["signoff run"] = run("full_signoff", [
        "signoff", "run", "signoff/axc.toml", "--record", "-j", CORES, "--out", "build/signoff/axc"])
    log = open("build/ci/full_signoff.log", errors="replace").read().strip().splitlines()
    verdict = log[-1] if log else ""
    print(f"      {verdict}")
    if not verdict.startswith(("SIGNOFF PASS", "SIGNOFF OPEN")):
        results["signoff run"] = False

    results["floorplan and utilization after global placement"] = run("full_floorplan", [
        sys.executable, "scripts/check_floorplan.py", f"{RESULTS}/3_3_place_gp.def", "--global-placement"])
    results["SLVT share of the final netlist"] = run("full_vt_share", [
        sys.executable, "scripts/vt_share.py", f"{FINAL}/6_final.v"])

    # Clocks are judged on sign-off's extraction, which the sign-off run above writes.
    for corner, spef in (("slow", "SS.spef"), ("fast", "FF.spef")):
        results[f"clock report, {corner} corner"] = run(f"full_clock_report_{corner}", [
            "bash", "scripts/clock_report.sh", f"{FINAL}/6_final.odb", f"{PARASITICS}/{spef}", corner])
    results["clock report on bad copies"] = run("full_clock_window_bad", [
        "bash", "tests/cases/clock_window_bad/run.sh", "build"])
    results["clock report on an unclocked register"] = run("full_unclocked_bad", [
        "bash", "tests/cases/unclocked_bad/tree.sh", "build"])
    results["slew at the clock gates, typical corner"] = run("full_gate_clock_slew", [
        "bash", "scripts/gate_clock_slew.sh", f"{FINAL}/6_final.odb", f"{PARASITICS}/TT.spef"])
    results["clock gate slew on bad copies"] = run("full_gate_slew_bad", [
        "bash", "tests/cases/gate_slew_bad/run.sh", "build"])

    results["power by group on the bench workload"] = run("full_power_groups", [
        "bash", "scripts/power_groups.sh", f"{FINAL}/6_final.odb", "build/signoff/axc/power/instances.tsv",
        "build/signoff/axc/report.json"])
    results["scan shift on the final netlist"] = run("full_scan_shift", [
        "bash", "tests/scan/run.sh", f"{FINAL}/6_final.odb"])
    results["spare modules on the final database"] = run("full_spare_check", [
        "bash", "scripts/spare_check.sh", f"{FINAL}/6_final.odb"])
    results["hold buffers by path class"] = run("full_hold_classes", [
        "bash", "scripts/hold_classes.sh", f"{FINAL}/6_final.odb"])
    results["pin order against the pin plan"] = run("full_pin_order", [
        "bash", "scripts/pin_order.sh", f"{FINAL}/6_final.odb", os.path.join(OUT, "pins.inc"), "final"])
    results["views read back on bad inputs"] = run("full_views_bad", ["bash", "tests/cases/views_bad/run.sh", "build/views"])
    # The ECO routes only the nets that it changes, so no net with a non-default rule may lose wiring
    # under its rule, and the views keep release 1.4's pins.
    results["wiring under non-default rules, routed database against the ECO's"] = run("full_ndr_keep", [
        sys.executable, "scripts/ndr_keep.py", f"{RESULTS}/6_final.def", f"{FINAL}/6_final.def"])
    results["non-default rule check on bad copies"] = run("full_ndr_keep_bad", [
        "bash", "tests/cases/ndr_keep_bad/run.sh", f"{FINAL}/6_final.def", "build/ndr_keep_bad"])
    results["LEF pins against release 1.4's"] = run("full_lef_pins", [
        sys.executable, "scripts/lef_pins.py", "build/views/axc.lef", "--check", "eco/release_1.4_pins.txt"])
    results["LEF pins on a copy with one pin moved"] = run("full_lef_pins_bad", [
        "bash", "tests/cases/lef_pins_bad/run.sh", "build/views/axc.lef", "eco/release_1.4_pins.txt",
        "build/lef_pins_bad"])
    results["clk trunk on M6 and M7 under its rule"] = run("full_trunk_layers", [
        "bash", "scripts/trunk_layers.sh", f"{FINAL}/6_final.odb"])
    results["trunk layer check on bad copies"] = run("full_trunk_layers_bad", [
        "bash", "tests/cases/trunk_layers_bad/run.sh", f"{FINAL}/6_final.odb", f"{RESULTS}/3_place.odb"])
    results["scan shift on a bad input, final netlist"] = run("full_scan_shift_bad", [
        "env", "SCAN_WORK=build/scan_final", "bash", "tests/scan/run_bad.sh", f"{FINAL}/6_final.odb"])
    # The release commits this digest, so that a later metal-only ECO can check its start against it.
    results["placed-cell digest of the final database"] = run("full_placed_digest", [
        "bash", "scripts/placed_digest.sh", "--record", f"{FINAL}/6_final.odb", DIGEST,
        "the final database (flow variant eco, 6_final.odb) of make signoff at NUM_CORES=8 and ROUTE_CORES=14"])
    results["placed digest on a copy with one cell moved"] = run("full_placed_digest_bad", [
        "bash", "tests/cases/placed_digest_bad/run.sh", f"{FINAL}/6_final.odb", DIGEST])
    results["scan shift with a spare flop stitched in, and its bad cases"] = run("full_scan_spare", [
        "env", "SCAN_WORK=build/scan_spare", "bash", "tests/scan/run_spare.sh", f"{FINAL}/6_final.odb"])
    results["four-state run"] = run("full_xstate", ["bash", "tests/xstate/run.sh"])
    results["update at three taps"] = run("full_update_three_taps", ["bash", "scripts/update_at_three_taps.sh"])
    results["update at three taps on bad run logs"] = run("full_update_three_taps_bad", [
        "bash", "tests/cases/update_three_taps_bad/run.sh"])

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"signoff: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
