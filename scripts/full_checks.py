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
DIGEST = "eco/release_1.4_placed.sha256"
ECO = "build/flow/results/asap7/axc/swap_hold"
ECO_PARASITICS = "build/signoff/axc_eco/parasitics"


def eco_checks():
    """Sign-off of release 1.5's ECO (variant swap_hold) and the own checks on its database."""
    results = {}
    results["signoff run, ECO"] = run("full_signoff_eco", [
        "signoff", "run", "signoff/axc_eco.toml", "--record", "-j", CORES, "--out", "build/signoff/axc_eco"])
    log = open("build/ci/full_signoff_eco.log", errors="replace").read().strip().splitlines()
    verdict = log[-1] if log else ""
    print(f"      {verdict}")
    if not verdict.startswith(("SIGNOFF PASS", "SIGNOFF OPEN")):
        results["signoff run, ECO"] = False

    for corner, spef in (("slow", "SS.spef"), ("fast", "FF.spef")):
        results[f"clock report, {corner} corner, ECO"] = run(f"full_eco_clock_report_{corner}", [
            "bash", "scripts/clock_report.sh", f"{ECO}/6_final.odb", f"{ECO_PARASITICS}/{spef}", corner])
        results[f"clk skew moved by at most 2 ps, {corner} corner, ECO"] = run(f"full_eco_skew_delta_{corner}", [
            sys.executable, "scripts/skew_delta.py", f"build/ci/full_clock_report_{corner}.log",
            f"build/ci/full_eco_clock_report_{corner}.log", "2.0"])
    results["skew delta on a bad input"] = run("full_skew_delta_bad", [
        sys.executable, "scripts/skew_delta.py", "tests/cases/skew_delta_bad/before.log",
        "tests/cases/skew_delta_bad/after.log", "2.0"], expect_failure=True, says=["skew delta: FAIL"])
    results["slack of the ECO's paths"] = run("full_eco_paths", [
        "bash", "scripts/eco_paths.sh", f"{ECO}/6_final.odb", ECO_PARASITICS])
    results["ECO paths on release 1.4's database"] = run("full_eco_paths_bad", [
        "bash", "scripts/eco_paths.sh", f"{FINAL}/6_final.odb", PARASITICS],
        expect_failure=True, says=["eco paths: FAIL"])
    results["slew at the clock gates, typical corner, ECO"] = run("full_eco_gate_clock_slew", [
        "bash", "scripts/gate_clock_slew.sh", f"{ECO}/6_final.odb", f"{ECO_PARASITICS}/TT.spef"])
    results["power by group on the bench workload, ECO"] = run("full_eco_power_groups", [
        "bash", "scripts/power_groups.sh", f"{ECO}/6_final.odb", "build/signoff/axc_eco/power/instances.tsv",
        "build/signoff/axc_eco/report.json"])
    results["scan shift on the ECO's netlist"] = run("full_eco_scan_shift", [
        "env", "SCAN_WORK=build/scan_eco", "bash", "tests/scan/run.sh", f"{ECO}/6_final.odb"])
    results["scan shift on a bad input, ECO's netlist"] = run("full_eco_scan_shift_bad", [
        "env", "SCAN_WORK=build/scan_eco", "bash", "tests/scan/run_bad.sh", f"{ECO}/6_final.odb"])
    results["spare modules on the ECO's database"] = run("full_eco_spare_check", [
        "bash", "scripts/spare_check.sh", f"{ECO}/6_final.odb", "eco/swap_hold_spares.txt"])
    results["spare check with a used cell left out of the table"] = run("full_eco_spare_bad", [
        "bash", "tests/cases/spare_eco_bad/run.sh", f"{ECO}/6_final.odb"])
    results["hold buffers by path class, ECO"] = run("full_eco_hold_classes", [
        "bash", "scripts/hold_classes.sh", f"{ECO}/6_final.odb"])
    results["pin order against the pin plan, ECO"] = run("full_eco_pin_order", [
        "bash", "scripts/pin_order.sh", f"{ECO}/6_final.odb", os.path.join(OUT, "pins_eco.inc"), "final"])
    results["views read back on bad inputs, ECO"] = run("full_eco_views_bad", [
        "bash", "tests/cases/views_bad/run.sh", "build/views_eco"])
    results["ECO's LEF equal to release 1.4's"] = run("full_eco_lef", [
        "diff", "build/views/axc.lef", "build/views_eco/axc.lef"])
    return results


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
    results["scan shift on a bad input, final netlist"] = run("full_scan_shift_bad", [
        "env", "SCAN_WORK=build/scan_final", "bash", "tests/scan/run_bad.sh", f"{FINAL}/6_final.odb"])
    results["placed cells of the start against release 1.4's digest"] = run("full_placed_digest", [
        "bash", "scripts/placed_digest.sh", "--check", f"{FINAL}/6_final.odb", DIGEST])
    results["placed digest on a copy with one cell moved"] = run("full_placed_digest_bad", [
        "bash", "tests/cases/placed_digest_bad/run.sh", f"{FINAL}/6_final.odb", DIGEST])
    results["scan shift with a spare flop stitched in, and its bad cases"] = run("full_scan_spare", [
        "env", "SCAN_WORK=build/scan_spare", "bash", "tests/scan/run_spare.sh", f"{FINAL}/6_final.odb"])
    results.update(eco_checks())
    results["four-state run"] = run("full_xstate", ["bash", "tests/xstate/run.sh"])
    results["update at three taps"] = run("full_update_three_taps", ["bash", "scripts/update_at_three_taps.sh"])

    passed = sum(results.values())
    failed = len(results) - passed
    print(f"signoff: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
