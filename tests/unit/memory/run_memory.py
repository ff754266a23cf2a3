#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SOURCES = [
    ROOT / "rtl/axc_capture.sv",
    ROOT / "rtl/axc_bank_pair.sv",
    ROOT / "rtl/axc_sram.sv",
    ROOT / "rtl/axc_cov_engine.sv",
    ROOT / "rtl/axc_cov_multiplier.sv",
    ROOT / "tb/fakeram_256x64.v",
    HERE / "clock_gate_model.sv",
    HERE / "memory_tb.sv",
]
ROWS = 4096

# name, older taps, full-rate pattern, readbacks during the walk, vectors before a reset, updates, seed
CASES = [
    ("taps2_baud400", 2, 0, 0, 0, 1, 1),
    ("taps3_baud400", 3, 0, 0, 0, 1, 2),
    ("taps3_full_rate", 3, 1, 0, 0, 1, 3),
    ("taps2_walk_readback", 2, 1, 40, 0, 1, 4),
    ("taps3_walk_readback", 3, 0, 40, 0, 1, 5),
    ("taps3_reset_midway", 3, 0, 0, 1500, 1, 6),
    ("taps2_two_updates", 2, 0, 0, 0, 2, 7),
    ("taps4_baud400", 4, 0, 0, 0, 1, 8),
    ("taps5_baud400", 5, 0, 0, 0, 1, 9),
]


def make_rows(seed):
    generator = random.Random(seed)
    rows = []
    state = [0.0] * 4
    for k in range(ROWS):
        if k < 1024:
            row = [generator.randint(-2048, 2047) for _ in range(4)]
        elif 1500 <= k < 1540:
            row = [-2048] * 4
        elif 2600 <= k < 2640:
            row = [2047, -2048, 2047, -2048]
        else:
            # common noise with memory, so that the lag sums are large
            common = generator.gauss(0, 300)
            for pair in range(4):
                state[pair] = 0.8 * state[pair] + common + generator.gauss(0, 200)
            row = [max(-2048, min(2047, round(value))) for value in state]
        rows.append(row)
    return rows


def product_table(taps):
    table = []
    for p in range(4):
        for q in range(p, 4):
            table.append((p, 0, q))
    for lag in range(1, taps + 1):
        for p in range(4):
            for q in range(4):
                table.append((p, lag, q))
    for p in range(4):
        table.append((p, taps + 1, p))
    return table


def expected_sums(rows, taps):
    sums = []
    for p, lag, q in product_table(taps):
        total = 0
        for k in range(lag, ROWS):
            total += rows[k][p] * rows[k - lag][q]
        sums.append(total)
    return sums


def write_files(work, rows, sums):
    with open(work / "rows.hex", "w") as handle:
        for row in rows:
            vector = 0
            for pair, value in enumerate(row):
                vector |= (value & 0xFFF) << (12 * pair)
            handle.write(f"{vector:012x}\n")
    with open(work / "expected.hex", "w") as handle:
        for total in sums:
            if not -(1 << 35) <= total < (1 << 35):
                raise ValueError(f"sum {total} exceeds 36 bits")
            handle.write(f"{total & ((1 << 36) - 1):09x}\n")


def run_case(name, taps, full_rate, walk_readbacks, reset_after, updates, seed, build):
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    rows = make_rows(seed)
    write_files(work, rows, expected_sums(rows, taps))

    binary = work / "memory_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), f"-Pmemory_tb.OLDER_TAPS={taps}"]
    compile_command += [str(source) for source in SOURCES]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"{name}: FAIL compile, see {work / 'compile.log'}")
        return False

    simulate_command = ["vvp", "-n", str(binary), f"+rows={work / 'rows.hex'}",
                        f"+expected={work / 'expected.hex'}", f"+full={full_rate}",
                        f"+walk_readbacks={walk_readbacks}", f"+reset_after={reset_after}", f"+updates={updates}", f"+seed={seed}"]
    try:
        result = subprocess.run(simulate_command, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL simulation timed out")
        return False
    log = result.stdout + result.stderr
    (work / "simulation.log").write_text(log)

    passed = result.returncode == 0 and "memory_tb: PASS" in log and "FAIL" not in log
    walk = re.search(r"memory_tb: walk (\d+) cycles from walk_start, (\d+) from the write of row 0", log)
    figures = f", walk {walk.group(1)} cycles ({walk.group(2)} from row 0)" if walk else ""
    print(f"{name}: {'PASS' if passed else 'FAIL'}{figures}")
    if not passed:
        for line in log.splitlines():
            if "FAIL" in line:
                print(f"  {line}")
    return passed


def run_multiplier(build):
    work = build / "multiplier"
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O2", "--Mdir", str(work / "obj"),
               "--top-module", "multiplier_tb", str(ROOT / "rtl/axc_cov_multiplier.sv"),
               str(HERE / "multiplier_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"multiplier: FAIL build, see {work / 'build.log'}")
        return False
    try:
        result = subprocess.run([str(work / "obj/Vmultiplier_tb")], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("multiplier: FAIL simulation timed out")
        return False
    log = result.stdout + result.stderr
    (work / "simulation.log").write_text(log)
    passed = result.returncode == 0 and "multiplier_tb: PASS" in log and "FAIL" not in log
    print(f"multiplier: {'PASS' if passed else 'FAIL'}, every operand pair")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Unit runs of the capture, the bank pairs and the covariance engine")
    parser.add_argument("--build", type=Path, default=ROOT / "build/memory")
    parser.add_argument("--case", action="append", help="run only these cases")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp", "verilator"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            return 1

    cases = [case for case in CASES if not arguments.case or case[0] in arguments.case]
    if not cases and not (arguments.case and "multiplier" in arguments.case):
        print("FAIL: no case selected")
        return 1
    results = []
    if not arguments.case or "multiplier" in arguments.case:
        results.append(run_multiplier(arguments.build))
    results += [run_case(*case, arguments.build) for case in cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
