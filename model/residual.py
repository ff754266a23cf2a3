#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from axc_model import (CAPTURE_ROWS, PAIRS, Canceller, capture_word, level, older_taps_of_rtl,
                       statistics, word_count, wrap)
from axc_solver_model import solve
from make_vectors import SIGMA, process_noise, symbols_and_samples

TOLERANCE = 0.01   # taps may raise the residual of B alone by this fraction
SEEDS = {"uncoupled": 901, "coupled": 911, "common": 921}


def capture(process, seed, older_taps):
    rng = np.random.default_rng(seed + 1)
    _, samples = symbols_and_samples(rng, process_noise(process, seed, CAPTURE_ROWS))
    canceller = Canceller(older_taps)
    canceller.write_control(1)
    rows = []
    for row in samples:
        _, errors, _ = canceller.step(row)
        rows.append([capture_word(e) for e in errors])
    return rows


def drop_cross_lags(stats, older_taps):
    """Negative control only: zero R_m[p][q], p != q, m >= 2, so c(l) loses its cross-pair terms."""
    for m in range(2, older_taps + 1):
        for p in range(PAIRS):
            for q in range(PAIRS):
                if p != q:
                    stats[10 + 16 * (m - 1) + 4 * p + q] = 0
    return stats


def residual(words, cancel, symbols, samples, older_taps):
    """Mean square of soft value less sent level, per pair, and the count of wrong decisions."""
    canceller = Canceller(older_taps)
    canceller.write_control(1 if cancel else 0)
    canceller.active = list(words)
    power = [0] * PAIRS
    slips = 0
    for sent, row in zip(symbols, samples):
        decisions, _, softs = canceller.step(row)
        for p in range(PAIRS):
            difference = wrap(softs[p] - level(sent[p]), 12)
            power[p] += difference * difference
            slips += decisions[p] != sent[p]
    return [total / len(samples) for total in power], slips


def main():
    parser = argparse.ArgumentParser(description="Residual noise of the canceller on synthetic crosstalk.")
    parser.add_argument("--older-taps", type=int, default=None)
    parser.add_argument("--vectors", type=int, default=50000, help="fresh vectors a process")
    parser.add_argument("--drop-cross-lags", action="store_true",
                        help="negative control: solve without the cross-pair terms of c(l) at l >= 3")
    arguments = parser.parse_args()
    older_taps = arguments.older_taps or older_taps_of_rtl()

    print(f"OLDER_TAPS = {older_taps}, {CAPTURE_ROWS} rows captured, {arguments.vectors} fresh vectors, "
          f"power in units of the driving variance")
    if arguments.drop_cross_lags:
        print("negative control: cross-pair sums at lags 2 and more set to zero before the solve")
    print()
    print(f"{'process':10s} {'pair':>4s} {'none':>7s} {'B':>7s} {'B+taps':>7s} {'change':>8s}  check")

    failures = []
    for process, seed in SEEDS.items():
        stats = statistics(capture(process, seed, older_taps), older_taps)
        if arguments.drop_cross_lags:
            stats = drop_cross_lags(stats, older_taps)
        aborted, words = solve(stats, older_taps)
        if aborted:
            print(f"{process:10s} solver aborted")
            failures.append(f"{process}: solver aborted")
            continue
        matrix_only = words[:16] + [0] * (word_count(older_taps) - 16)

        rng = np.random.default_rng(seed + 2)
        symbols, samples = symbols_and_samples(rng, process_noise(process, seed + 3, arguments.vectors))
        scale = SIGMA[process] ** 2
        none, _ = residual(words, False, symbols, samples, older_taps)
        alone, slips_alone = residual(matrix_only, True, symbols, samples, older_taps)
        full, slips_full = residual(words, True, symbols, samples, older_taps)

        for p in range(PAIRS):
            change = full[p] / alone[p] - 1.0
            verdict = "ok" if change <= TOLERANCE else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{process} pair {p}: taps raise the residual by {100 * change:.1f} %")
            print(f"{process:10s} {p:4d} {none[p] / scale:7.2f} {alone[p] / scale:7.2f} "
                  f"{full[p] / scale:7.2f} {100 * change:+7.2f}%  {verdict}")
        print(f"{process:10s} {'mean':>4s} {sum(none) / PAIRS / scale:7.2f} {sum(alone) / PAIRS / scale:7.2f} "
              f"{sum(full) / PAIRS / scale:7.2f}")
        diagonal = " ".join(f"{words[5 * p] / 1024:+.3f}" for p in range(PAIRS))
        taps = " ".join(f"{word / 1024:+.3f}" for word in words[16:16 + older_taps])
        print(f"{'':10s} B diagonal {diagonal}, pair 0 taps {taps}, wrong decisions {slips_alone} and {slips_full}")

    print()
    if failures:
        print("\n".join(failures))
        print(f"FAIL: taps must not raise the residual of B alone by more than {100 * TOLERANCE:.0f} %")
        return 1
    print(f"PASS: no pair's residual rises by more than {100 * TOLERANCE:.0f} % with the taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
