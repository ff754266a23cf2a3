#!/usr/bin/env python3
"""The checks that every landing runs, with a closing count."""

import os
import subprocess
import sys
import threading
import time

CORES = os.environ.get("NUM_CORES", "8")
RESULTS = "build/flow/results/asap7/axc/base"


def run(name, command, expect_failure=False, says=()):
    start = time.time()
    log = os.path.join("build", "ci", name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    if expect_failure:
        missing = [line for line in says if line not in text]
        passed = result.returncode != 0 and not missing
    else:
        passed = result.returncode == 0
    tail = "\n".join(text.rstrip().splitlines()[-15:])
    print(f"{'PASS' if passed else 'FAIL'}  {name} ({time.time() - start:.0f} s, log {log})")
    if not passed:
        print(tail)
    return passed


def main():
    os.makedirs("build/ci", exist_ok=True)
    results = {}

    # The function checks run beside the flow, which takes the larger share of the cores.
    def function_checks():
        results["signoff function"] = run("signoff_function", [
            "signoff", "run", "signoff/axc.toml", "--only", "lock,design,bench,coverage,mutants",
            "-j", "6", "--out", "build/signoff/ci_function"])
        results["residual"] = run("residual", [sys.executable, "model/residual.py"])
        results["four-state run"] = run("xstate", ["bash", "tests/xstate/run.sh"])
        results["four-state run on a bad input"] = run("xstate_bad", ["bash", "tests/xstate/run_bad.sh"])
        results["compressor trees against the generated ones"] = run("heaps", ["bash", "tests/equiv/heaps.sh"])
        results["compressor trees on a bad input"] = run("heaps_bad", [
            "bash", "tests/equiv/heaps.sh", "tests/cases/heap_wrong"],
            expect_failure=True, says=["DISPROVED, sums", "HEAPS NOT PROVED: 1 of 8"])
        results["stage B reads the trees through their sum"] = run("stage_b", ["bash", "tests/equiv/stage_b.sh"])
        results["stage B on a bad input"] = run("stage_b_bad", [
            "bash", "tests/equiv/stage_b.sh", "tests/cases/stage_b_wrong"],
            expect_failure=True, says=["DISPROVED, error_next", "STAGE B NOT PROVED: 4 of 8"])
        results["solver abort cycles at the ratio bound"] = run("solver_hand_made", [
            sys.executable, "tests/unit/solver/run_bench.py", "--hand-made", "--taps", "2", "3",
            "--work", "build/ci/solver_hand_made"])
        results["capture readback among walk reads"] = run("capture", [
            "bash", "tests/unit/capture/run.sh", "rtl", "build/ci/capture"])
        for taps in ("2", "3"):
            results[f"update control and ring side at {taps} taps"] = run(f"control_{taps}", [
                "sh", "tests/unit/control/run.sh", "rtl", f"ci_{taps}", taps])
        results["update control bench on broken copies"] = run("control_broken", [
            "sh", "tests/unit/control/broken_copies.sh"])
        results["update time at three taps on bad run logs"] = run("update_three_taps_bad", [
            "bash", "tests/cases/update_three_taps_bad/run.sh"])

    # Hand-made mutants of the hold logic, on two threads of their own.
    def mutant_checks():
        results["bench on mutants of the SWAP_HOLD lines"] = run("swap_hold_mutants", [
            "bash", "tests/cases/swap_hold_mutants/run.sh"])

    side = threading.Thread(target=function_checks)
    side.start()
    mutants = threading.Thread(target=mutant_checks)
    mutants.start()

    bad = os.path.join("tests", "cases", "floorplan_bad")
    expected = [line.strip() for line in open(os.path.join(bad, "expected.txt")) if line.strip()]
    results["floorplan check on a bad input"] = run("floorplan_bad", [
        sys.executable, "scripts/check_floorplan.py", os.path.join(bad, "axc_bad.def")],
        expect_failure=True, says=expected)

    vt_bad = os.path.join("tests", "cases", "slvt_bad")
    results["SLVT share on a bad input"] = run("vt_share_bad", [
        sys.executable, "scripts/vt_share.py", os.path.join(vt_bad, "axc_slvt.v")],
        expect_failure=True, says=[line.strip() for line in open(os.path.join(vt_bad, "expected.txt"))])

    hold_bad = os.path.join("tests", "cases", "hold_classes_bad")
    results["hold classes on a bad input"] = run("hold_classes_bad", [
        "bash", "scripts/hold_classes.sh", os.path.join(hold_bad, "axc_bad.v")],
        expect_failure=True, says=[line.strip() for line in open(os.path.join(hold_bad, "expected.txt"))])

    placed = run("flow_to_global_place", ["make", "place-gp", f"NUM_CORES={CORES}"])
    results["flow to global placement"] = placed
    if placed:
        results["signoff early"] = run("signoff_early", [
            "signoff", "run", "signoff/axc.toml", "--early", f"{RESULTS}/3_3_place_gp.odb",
            "-j", CORES, "--out", "build/signoff/ci_early"])
        results["floorplan check"] = run("floorplan", [
            sys.executable, "scripts/check_floorplan.py", f"{RESULTS}/3_3_place_gp.def", "--global-placement"])
        results["SLVT share of the synthesized netlist"] = run("vt_share", [
            sys.executable, "scripts/vt_share.py", f"{RESULTS}/1_2_yosys.v"])
        # Before the clock tree the port nets drive every register, so the clock report must fail.
        results["clock report on a database without a tree"] = run("clock_report_bad", [
            "bash", "scripts/clock_report.sh", f"{RESULTS}/3_3_place_gp.odb"],
            expect_failure=True, says=["clock report: FAIL clk: net clk drives"])
        results["scan shift"] = run("scan_shift", ["bash", "tests/scan/run.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["pin order against the pin plan"] = run("pin_order", [
            "bash", "scripts/pin_order.sh", f"{RESULTS}/3_3_place_gp.odb", "build/ci/pins.inc", "ci"])
        results["pin order on a moved pin"] = run("pin_order_bad", [
            "bash", "tests/cases/pins_bad/run.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["scan shift on a bad input"] = run("scan_shift_bad", [
            "bash", "tests/scan/run_bad.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["spare modules"] = run("spare_check", [
            "bash", "scripts/spare_check.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["spare modules on bad copies"] = run("spare_check_bad", [
            "bash", "tests/cases/spares_bad/run.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["placement check on an unclocked register"] = run("unclocked_placed_bad", [
            "bash", "tests/cases/unclocked_bad/placed.sh", f"{RESULTS}/3_3_place_gp.odb"])
        results["scan stitch on an unclocked register"] = run("unclocked_stitch_bad", [
            "bash", "tests/cases/unclocked_bad/stitch.sh", f"{RESULTS}/3_2_place_iop.odb"])
    else:
        for name in ("signoff early", "floorplan check", "SLVT share of the synthesized netlist",
                     "clock report on a database without a tree", "scan shift", "scan shift on a bad input",
                     "pin order against the pin plan", "pin order on a moved pin", "spare modules",
                     "spare modules on bad copies", "placement check on an unclocked register",
                     "scan stitch on an unclocked register"):
            results[name] = False

    side.join()
    mutants.join()
    passed = sum(results.values())
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
