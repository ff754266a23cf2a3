#!/usr/bin/env python3
"""Unit checks of axc_predictor and axc_east_pipe.

Every step must pass for a zero exit: the RTL lints, the bench passes every
case against golden.py at each legal OLDER_TAPS, and the bench fails on a
corrupted expectation and on every mutant of the RTL.
"""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "predictor" / "unit"
RTL = ["axc_predictor.sv", "axc_predictor_pair.sv", "axc_predictor_recode.sv",
       "axc_predictor_rows.sv", "axc_predictor_csa.sv", "axc_predictor_csa42.sv",
       "axc_predictor_heap_a.sv", "axc_predictor_heap_b.sv", "axc_predictor_tap_heap.sv",
       "axc_east_pipe.sv"]

# taps, seed, profile, cycles
CASES = [
    (3, 1, "mixed", 200000),
    (3, 2, "mixed", 200000),
    (3, 3, "mixed", 200000),
    (3, 4, "full_rate", 200000),
    (2, 5, "mixed", 100000),
    (2, 6, "full_rate", 100000),
    (4, 7, "mixed", 100000),
    (4, 8, "full_rate", 100000),
    (5, 9, "mixed", 100000),
    (5, 10, "full_rate", 100000),
]

# name, file, text in the RTL, replacement
MUTANTS = [
    ("matrix swaps with the taps", "axc_predictor.sv",
     "word >= 16 ? swap_take : swap_done", "swap_take"),
    ("taps swap one edge late", "axc_predictor.sv",
     "word >= 16 ? swap_take : swap_done", "swap_done"),
    ("swap taken during a shadow write", "axc_predictor.sv",
     "swap_armed & ~load_valid & ~reset", "swap_armed & ~reset"),
    ("matrix ignores cancel_enable", "axc_predictor.sv",
     ".enable      (cancel_enable)", ".enable      (1'b1)"),
    ("tap row cancelled a cycle early", "axc_predictor_pair.sv",
     "assign tap_row = tap_term & {WIDTH{cancel}};",
     "assign tap_row = tap_term & {WIDTH{cancel_enable}};"),
    ("active readback shows the shadow", "axc_predictor.sv",
     "active_data |= active[word]", "active_data |= shadow[word]"),
    ("tap row not cancelled", "axc_predictor_pair.sv",
     "assign tap_row = tap_term & {WIDTH{cancel}};", "assign tap_row = tap_term;"),
    ("tap sum loaded every cycle", "axc_predictor_pair.sv",
     "end else if (stage_b_valid) begin\n      tap_term <= tap_total;",
     "end else begin\n      tap_term <= tap_total;"),
    ("loop copies not held", "axc_predictor_pair.sv",
     "end else if (stage_b_valid) begin\n      previous <= error_next_all;",
     "end else begin\n      previous <= error_next_all;"),
    ("older taps one lag late", "axc_predictor_pair.sv",
     "assign operands[11:0] = error;", "assign operands[11:0] = history[0];"),
    ("error bit 7 not inverted", "axc_predictor_pair.sv",
     "~sample[7], sample[6:0]}", "sample[7], sample[6:0]}"),
    ("carry select swapped", "axc_predictor_pair.sv",
     "lower[18] ? high_with_carry : high_without_carry",
     "lower[18] ? high_without_carry : high_with_carry"),
    ("history kept through reset", "axc_predictor_pair.sv",
     "        history[lag] <= '0;\n", ""),
    ("rounding constant dropped", "axc_predictor_heap_a.sv",
     "{sample, 10'h200}", "{sample, 10'h000}"),
    ("east output one station short", "axc_east_pipe.sv",
     "assign dm_valid = valid[2];", "assign dm_valid = valid[1];"),
]
MUTANT_CASE = (3, 11, "mixed", 100000)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, lines=5):
    return "\n".join(pathlib.Path(log).read_text().splitlines()[-lines:])


def verilate(folder, rtl_folder, taps, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(HERE / "axc_clock_gate.sv"), str(HERE / "predictor_tb.sv")]
    sources += [str(rtl_folder / name) for name in RTL]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-UNOPTFLAT", f"-GOLDER_TAPS={taps}",
               "--top-module", "predictor_tb", "-Mdir", str(folder), "-o", "bench"] + sources
    return run(command, folder / "build.log")


def make_case(taps, seed, profile, cycles, corrupt=None):
    folder = BUILD / "cases" / f"taps{taps}_seed{seed}_{profile}"
    if corrupt is not None:
        folder = folder.with_name(folder.name + "_corrupt")
    command = [sys.executable, str(HERE / "golden.py"), "--taps", str(taps), "--seed", str(seed),
               "--profile", profile, "--cycles", str(cycles), "--out", str(folder)]
    if corrupt is not None:
        command += ["--corrupt", str(corrupt)]
    result = subprocess.run(command, capture_output=True, text=True, check=True)
    return folder, result.stdout.strip()


def simulate(binary, case, log):
    code = run([str(binary), f"+case={case}"], log)
    text = pathlib.Path(log).read_text()
    passed = code == 0 and "PASS" in text and "FAIL" not in text
    return passed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip-mutants", action="store_true")
    arguments = parser.parse_args()
    threads = arguments.threads
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []

    # GOLDEN AGAINST THE REFERENCE MODEL
    for taps in range(2, 6):
        log = BUILD / f"compare_model_taps{taps}.log"
        code = run([sys.executable, str(HERE / "compare_model.py"), "--taps", str(taps),
                    "--vectors", "5000", "--seed", str(taps)], log)
        results.append((f"golden.py agrees with model/axc_model.py, OLDER_TAPS={taps}",
                        code == 0, tail(log, 3)))
    log = BUILD / "compare_model_corrupt.log"
    code = run([sys.executable, str(HERE / "compare_model.py"), "--vectors", "2000", "--corrupt"], log)
    results.append(("comparison fails on a corrupted stream", code == 1, tail(log, 2)))

    # LINT
    for taps in range(2, 6):
        log = BUILD / f"lint_taps{taps}.log"
        command = ["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL", f"-GOLDER_TAPS={taps}",
                   "--top-module", "axc_predictor", str(HERE / "axc_clock_gate.sv")]
        command += [str(ROOT / "rtl" / name) for name in RTL if name != "axc_east_pipe.sv"]
        code = run(command, log)
        results.append((f"lint axc_predictor, OLDER_TAPS={taps}", code == 0, tail(log, 3) if code else ""))
    code = run(["verilator", "--lint-only", "-Wall", str(ROOT / "rtl" / "axc_east_pipe.sv")],
               BUILD / "lint_east_pipe.log")
    results.append(("lint axc_east_pipe", code == 0, ""))

    # BENCHES
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {taps: pool.submit(verilate, BUILD / f"sim_taps{taps}", ROOT / "rtl", taps,
                                  max(1, threads // 2))
                for taps in range(2, 6)}
        for taps, job in jobs.items():
            code = job.result()
            binaries[taps] = BUILD / f"sim_taps{taps}" / "bench"
            results.append((f"build bench, OLDER_TAPS={taps}", code == 0,
                            tail(BUILD / f"sim_taps{taps}" / "build.log") if code else ""))

    def one_case(case):
        taps, seed, profile, cycles = case
        folder, summary = make_case(taps, seed, profile, cycles)
        passed, text = simulate(binaries[taps], folder, folder / "sim.log")
        line = [l for l in text.splitlines() if "PASS" in l or "FAIL" in l or "MISS" in l][:3]
        return (f"bench taps={taps} seed={seed} {profile}: {summary}", passed, "\n".join(line))

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        results += list(pool.map(one_case, CASES))

    # FOUR-STATE RUN
    # Icarus keeps X, so a register that misses its reset shows up here.
    folder, summary = make_case(3, 12, "mixed", 4000)
    icarus = BUILD / "icarus"
    icarus.mkdir(exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(icarus / "bench"), "-P", "predictor_tb.OLDER_TAPS=3",
               "-s", "predictor_tb", str(HERE / "axc_clock_gate.sv"), str(HERE / "predictor_tb.sv")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    code = run(command, icarus / "build.log")
    passed = False
    if code == 0:
        code = run(["vvp", "-n", str(icarus / "bench"), f"+case={folder}"], icarus / "sim.log")
        text = (icarus / "sim.log").read_text()
        passed = code == 0 and "PASS" in text and "FAIL" not in text
    results.append((f"Icarus four-state bench taps=3 seed=12: {summary}", passed,
                    tail(icarus / "sim.log") if code == 0 and not passed else ""))

    # THE BENCH FAILS ON A WRONG EXPECTATION
    folder, _ = make_case(3, 1, "mixed", 20000, corrupt=50)
    passed, text = simulate(binaries[3], folder, folder / "sim.log")
    results.append(("bench fails on a corrupted expectation", not passed and "MISS" in text, ""))

    # MUTANTS
    if not arguments.skip_mutants:
        taps, seed, profile, cycles = MUTANT_CASE
        case, _ = make_case(taps, seed, profile, cycles)

        def one_mutant(index_and_mutant):
            index, (name, file, old, new) = index_and_mutant
            folder = BUILD / "mutants" / f"m{index:02d}"
            rtl_folder = folder / "rtl"
            if folder.exists():
                shutil.rmtree(folder)
            rtl_folder.mkdir(parents=True)
            for rtl_name in RTL:
                shutil.copy(ROOT / "rtl" / rtl_name, rtl_folder / rtl_name)
            text = (rtl_folder / file).read_text()
            if old not in text:
                return (f"mutant '{name}' killed", False, "text to mutate not found")
            (rtl_folder / file).write_text(text.replace(old, new, 1))
            if verilate(folder / "sim", rtl_folder, taps, 2) != 0:
                return (f"mutant '{name}' killed", False, "mutant does not build")
            passed, output = simulate(folder / "sim" / "bench", case, folder / "sim.log")
            return (f"mutant '{name}' killed", not passed, "" if not passed else "survived")

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads // 2)) as pool:
            results += list(pool.map(one_mutant, enumerate(MUTANTS)))
    else:
        results.append(("mutants", False, "skipped by --skip-mutants"))

    failures = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
        if detail and (not passed or "agrees" in name):
            print("      " + detail.replace("\n", "\n      "))
        failures += 0 if passed else 1
    print(f"{len(results) - failures} of {len(results)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
