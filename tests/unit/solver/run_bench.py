#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

import numpy

import scenarios
from scenarios import model

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ["axc_solver.sv", "axc_solver_adder.sv", "axc_solver_divider.sv", "axc_solver_multiplier.sv"]
BENCH = [HERE / "axc_clock_gate.sv", HERE / "solver_bench.sv"]
REPEATS = {"constant": 8, "constant_mixed": 8, "coupled": 8, "random_scale": 40, "ar1_uncoupled": 4, "common_independent": 4}


# CASES

def single_pair(older_taps, diagonal, lag):
    """Statistics with only pair 0 active, for rounding and range edges."""
    stats = [0] * model.stat_count(older_taps)
    stats[model.r0_index(0, 0)] = diagonal
    stats[model.lag_index(1, 0, 0, older_taps)] = lag
    return stats


def edge_cases(older_taps):
    cases = []
    loaded = 1 << 20
    diagonal = loaded - model.DELTA
    for target in (2047.5, -2048.5, 2047.0, -2048.0, 1000.5, -0.5, 0.5):
        centre = int(round(target * loaded / 1024))
        for offset in range(-3, 4):
            cases.append(("edge", single_pair(older_taps, diagonal, centre + offset)))
    cases.append(("negative_pivot", single_pair(older_taps, -1000, 0)))
    cases.append(("zero_pivot", single_pair(older_taps, -model.DELTA, 0)))
    for offset in (-1, 0, 1, 511, 512):
        stats = [0] * model.stat_count(older_taps)
        stats[model.r0_index(0, 1)] = model.DELTA * 512 + offset
        stats[model.r0_index(1, 1)] = (1 << 24) - 1
        cases.append(("quotient_limit", stats))
    for odd in (301, -301, 1, -4097):
        stats = [0] * model.stat_count(older_taps)
        stats[model.r0_index(0, 0)] = 2 * 1000 - model.DELTA
        stats[model.r0_index(0, 1)] = 1000
        stats[model.r0_index(1, 1)] = 5000
        stats[model.lag_index(1, 0, 0, older_taps)] = odd
        stats[model.lag_index(1, 0, 1, older_taps)] = 77
        cases.append(("rounding_tie", stats))
    stats = [0] * model.stat_count(older_taps)
    stats[model.r0_index(0, 1)] = (1 << 24) - 1
    cases.append(("large_factor", stats))
    for lag in (2180710, 1000000, 3000000):
        stats = [0] * model.stat_count(older_taps)
        stats[model.r0_index(0, 1)] = 51200
        stats[model.r0_index(1, 1)] = (1 << 24) - model.DELTA
        stats[model.lag_index(1, 0, 0, older_taps)] = -51200
        stats[model.lag_index(1, 0, 1, older_taps)] = lag
        cases.append(("large_back_step", stats))
    stats = [0] * model.stat_count(older_taps)
    stats[model.r0_index(0, 0)] = (1 << 35) - 1
    stats[model.lag_index(1, 0, 0, older_taps)] = -(1 << 35)
    cases.append(("extreme", stats))
    cases += ratio_bound_cases(older_taps)
    return cases


def ratio_bound_stats(older_taps, lag):
    stats = [0] * model.stat_count(older_taps)
    stats[model.r0_index(0, 1)] = 51200
    stats[model.r0_index(1, 1)] = (1 << 24) - model.DELTA
    stats[model.lag_index(1, 0, 0, older_taps)] = 51200
    stats[model.lag_index(1, 0, 1, older_taps)] = lag
    return stats


# With d0 = DELTA and L10 = 200, the back step of B[0][0] gives x0 = 200 - 200 x1,
# and x1 = (lag - 10240000) / 6537216 is still a valid word. Near lag 41943 x0
# crosses 512, so the two cases abort at the same operation, one on the ratio
# range and one on the word.
def ratio_bound_cases(older_taps):
    previous = None
    for lag in range(41900, 42000):
        reason, _ = model.solve_with_reason(ratio_bound_stats(older_taps, lag), older_taps)
        if previous == "ratio" and reason == "word":
            return [("back_ratio_over", ratio_bound_stats(older_taps, lag - 1)),
                    ("back_word_over", ratio_bound_stats(older_taps, lag))]
        previous = reason
    raise RuntimeError("no lag puts the back step of B[0][0] at the ratio bound")


def sparse_stats(generator, older_taps):
    """Positive diagonals and a few large entries elsewhere, which reach every abort."""
    stats = [0] * model.stat_count(older_taps)
    diagonals = [model.r0_index(p, p) for p in range(4)]
    for index in diagonals:
        stats[index] = int(2 ** generator.uniform(0, 34))
    for _ in range(int(generator.integers(1, 12))):
        index = int(generator.integers(0, len(stats)))
        if index not in diagonals:
            stats[index] = int(generator.choice([-1, 1]) * 2 ** generator.uniform(0, 34))
    return stats


def build_cases(older_taps, seed):
    generator = numpy.random.default_rng(seed)
    cases = []
    for name in scenarios.CAPTURE_NAMES:
        for _ in range(REPEATS.get(name, 2)):
            errors = scenarios.capture(name, generator)
            cases.append((name, scenarios.statistics(errors, older_taps), errors))
    for _ in range(80):
        cases.append(("random_stats", scenarios.random_stats(generator, older_taps), None))
    for _ in range(300):
        cases.append(("sparse_stats", sparse_stats(generator, older_taps), None))
    for _ in range(40):
        errors = scenarios.capture("random_scale", generator)
        stats = scenarios.statistics(errors, older_taps)
        index = int(generator.integers(0, len(stats)))
        stats[index] = int(stats[index] * generator.uniform(-3.0, 3.0))
        cases.append(("perturbed", stats, None))
    cases += [(name, stats, None) for name, stats in edge_cases(older_taps)]
    return cases


# RESIDUAL OF THE PREDICTION ON ITS OWN CAPTURE

def residual_powers(errors, words, older_taps):
    rows = numpy.asarray(errors, dtype=float)
    padded = numpy.vstack([numpy.zeros((older_taps + 1, 4)), rows])
    start = older_taps + 1
    coupling = numpy.array(words[:16], dtype=float).reshape(4, 4) / 1024
    taps = numpy.array(words[16:], dtype=float).reshape(4, older_taps) / 1024
    previous = padded[start - 1:-1]
    matrix_only = rows - previous @ coupling.T
    both = matrix_only.copy()
    for l in range(2, older_taps + 2):
        both -= taps[:, l - 2] * padded[start - l:len(padded) - l]
    return (rows ** 2).sum(0), (matrix_only ** 2).sum(0), (both ** 2).sum(0)


# Rounding the taps to 12 bits can raise the residual by about L^2 2^-22 of the
# pair's power, which shows on constant captures where B alone leaves almost nothing.
def taps_raise_residual(errors, words, older_taps):
    none, matrix_only, both = residual_powers(errors, words, older_taps)
    return bool(numpy.any(both > matrix_only + none * 2.0 ** -18 + 1.0))


def uncorrected_taps(stats, words, older_taps):
    """Taps solved against r_p alone, the fault the correction removes."""
    shift = model.normal_shift(stats)
    normal = [value >> shift for value in stats]
    result = list(words[:16])
    for p in range(4):
        own = [normal[model.own_lag_index(p, m, older_taps)] for m in range(older_taps + 2)]
        toeplitz = numpy.array([[own[abs(i - j)] for j in range(older_taps)] for i in range(older_taps)], dtype=float)
        toeplitz += model.DELTA * numpy.eye(older_taps)
        solution = numpy.linalg.solve(toeplitz, numpy.array(own[2:], dtype=float))
        result += [int(numpy.clip(numpy.rint(value * 1024), -2048, 2047)) for value in solution]
    return result


# SIMULATION

def run(older_taps, seed, work, rtl, hand_made):
    work.mkdir(parents=True, exist_ok=True)
    if hand_made:
        cases = [(name, stats, None) for name, stats in edge_cases(older_taps)]
    else:
        cases = build_cases(older_taps, seed)
    expected = []
    reasons = collections.Counter()
    residual_misses = []
    constant_tap = 0
    float_difference = collections.Counter()
    with open(work / "cases.hex", "w") as hex_file:
        for index, (name, stats, *rest) in enumerate(cases):
            reason, words = model.solve_with_reason(stats, older_taps)
            reasons[reason or "none"] += 1
            expected.append(reason is not None)
            errors = rest[0] if rest else None
            if errors is not None and reason is None and taps_raise_residual(errors, words, older_taps):
                residual_misses.append((index, name))
            if errors is not None and reason is None:
                reference = scenarios.reference(stats, older_taps)
                kind = "constant" if name.startswith("constant") else "other"
                difference = max(abs(word - value) for word, value in zip(words, reference))
                float_difference[kind] = max(float_difference[kind], difference)
            if name.startswith("constant") and reason is None:
                constant_tap = max([constant_tap] + [abs(word) for word in words[16:]])
            padded = words if reason is None else [0] * model.word_count(older_taps)
            for value in list(stats) + [int(reason is not None)] + padded:
                hex_file.write("%09x\n" % (value & ((1 << 36) - 1)))

    binary = work / "bench.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-P", "solver_bench.OLDER_TAPS=%d" % older_taps,
                    "-s", "solver_bench"] + [str(rtl / name) for name in RTL] + [str(path) for path in BENCH],
                   check=True)
    completed = subprocess.run(["vvp", "-n", str(binary), "+count=%d" % len(cases)], cwd=work,
                               capture_output=True, text=True, timeout=3600)
    (work / "bench.log").write_text(completed.stdout + completed.stderr)

    lines = completed.stdout.splitlines()
    results = {}
    failures = [line for line in lines if line.startswith("FAIL")]
    for line in lines:
        match = re.match(r"CASE (\d+) aborted (\d) expected (\d) cycles (\d+)\s+(\S+)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(4)), match.group(5))
    summary = [line for line in lines if line.startswith("DONE")]
    if completed.returncode != 0 or not summary or len(results) != len(cases):
        print("L=%d: simulation incomplete (%d of %d cases)" % (older_taps, len(results), len(cases)))
        return False, False
    bad_cases = [index for index, result in results.items() if result[2] != "ok"]
    solved = [results[index][1] for index in results if not expected[index]]

    # RATIO BOUND
    # A ratio out of range is caught in the write stage and a word in the word
    # stage one cycle later, so the ratio case must finish exactly one cycle first.
    bound = {name: index for index, (name, *_) in enumerate(cases) if name.startswith("back_")}
    ratio_cycles = results[bound["back_ratio_over"]]
    word_cycles = results[bound["back_word_over"]]
    bound_passed = ratio_cycles[0] == 1 and word_cycles[0] == 1 and word_cycles[1] - ratio_cycles[1] == 1

    print("L=%d: %d cases, %d failing, %s" % (older_taps, len(cases), len(bad_cases), summary[0]))
    print("  outcomes: %s" % ", ".join("%s %d" % item for item in sorted(reasons.items())))
    if solved:
        print("  cycles start to finished without abort: min %d max %d" % (min(solved), max(solved)))
    print("  back step at the ratio bound: ratio out of range %d cycles, word out of range %d cycles, %s"
          % (ratio_cycles[1], word_cycles[1], "ok" if bound_passed else "FAIL, expected one cycle apart"))
    print("  taps raising the residual of B alone: %d %s" % (len(residual_misses), residual_misses[:8]))
    print("  largest tap on constant captures: %d" % constant_tap)
    print("  largest word difference from a floating-point solve: %d on constant captures, %d on others"
          % (float_difference["constant"], float_difference["other"]))
    for line in failures[:20]:
        print("  " + line)
    return not failures and not bad_cases and bound_passed, not residual_misses


def residual_check_fails_on_bad_taps(older_taps, seed):
    generator = numpy.random.default_rng(seed)
    errors = scenarios.capture("ar1_uncoupled", generator)
    stats = scenarios.statistics(errors, older_taps)
    aborted, words = model.solve(stats, older_taps)
    return not aborted and taps_raise_residual(errors, uncorrected_taps(stats, words, older_taps), older_taps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "solver")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--hand-made", action="store_true", help="only the hand-made statistics")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()
    arguments.rtl = arguments.rtl.resolve()

    residual_passed = residual_check_fails_on_bad_taps(3, arguments.seed)
    print("residual check flags uncorrected taps: %s" % ("yes" if residual_passed else "NO"))
    exact_passed = True
    for taps in arguments.taps:
        exact, residual = run(taps, arguments.seed + taps, arguments.work / ("taps%d" % taps), arguments.rtl,
                              arguments.hand_made)
        exact_passed = exact_passed and exact
        residual_passed = residual_passed and residual
    print("RTL against model: %s" % ("PASS" if exact_passed else "FAIL"))
    print("residual of B alone not raised: %s" % ("PASS" if residual_passed else "FAIL"))
    print("PASS" if exact_passed and residual_passed else "FAIL")
    return 0 if exact_passed and residual_passed else 1


if __name__ == "__main__":
    sys.exit(main())
