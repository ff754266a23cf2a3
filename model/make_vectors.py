#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

from axc_model import (CAPTURE_ROWS, PAIRS, REPOSITORY, Canceller, capture_word, level,
                       matrix_index, older_taps_of_rtl, pack, sample_for_soft, tap_index,
                       unpack, update, word_count, wrap)

UPDATE_GAPS = (1, 2, 2, 2, 2, 1, 2, 2, 2, 2, 1, 2, 2, 2, 2, 2)   # 45 cycles a 16 vectors
UPDATE_VECTORS = CAPTURE_ROWS + 8
FRAME_PERIOD = 200


# NOISE PROCESSES

# Coupled crosstalk: four disturber pairs of a neighbouring link, two of them
# narrow-band and two low-pass, reach every victim pair through its own
# two-tap coupling, on top of a white floor. A source is
# u(k) = a1 u(k-1) + a2 u(k-2) + w(k).
def resonance(radius, angle):
    return 2.0 * radius * np.cos(angle), -radius * radius


DISTURBERS = (resonance(0.95, 0.35), resonance(0.9, 0.6), (0.9, 0.0), (0.7, 0.0))
COUPLING = (
    ((1.0, 0.4), (0.5, -0.3), (0.3, 0.2), (0.2, 0.1)),
    ((0.4, 0.3), (1.0, -0.2), (0.5, 0.3), (0.3, -0.1)),
    ((0.3, -0.2), (0.4, 0.2), (1.0, 0.5), (0.5, 0.2)),
    ((0.2, 0.1), (0.3, -0.3), (0.5, 0.1), (1.0, 0.3)),
)
FLOOR = 0.5
SETTLE = 1000   # source samples dropped before use

# Driving standard deviation of each process, in sample LSBs. The noisiest
# pair stays near 24 LSBs rms, so slicing without the canceller stays correct.
SIGMA = {"uncoupled": 10.0, "coupled": 2.5, "common": 15.0}


def first_order(rng, count, pole, sigma, columns):
    state = rng.normal(0.0, sigma / np.sqrt(1.0 - pole * pole), columns)
    drive = rng.normal(0.0, sigma, (count, columns))
    values = np.empty((count, columns))
    for k in range(count):
        state = pole * state + drive[k]
        values[k] = state
    return values


def uncoupled_noise(rng, count, sigma):
    return first_order(rng, count, 0.9, sigma, PAIRS)


def common_noise(rng, count, sigma):
    return np.repeat(first_order(rng, count, 0.8, sigma, 1), PAIRS, axis=1)


def coupled_noise(rng, count, sigma):
    length = SETTLE + count + 1
    sources = np.zeros((length, len(DISTURBERS)))
    drive = rng.normal(0.0, sigma, (length, len(DISTURBERS)))
    first = np.array([a1 for a1, _ in DISTURBERS])
    second = np.array([a2 for _, a2 in DISTURBERS])
    for k in range(2, length):
        sources[k] = first * sources[k - 1] + second * sources[k - 2] + drive[k]
    sources = sources[SETTLE:]

    noise = FLOOR * rng.normal(0.0, sigma, (count, PAIRS))
    for p in range(PAIRS):
        for j in range(len(DISTURBERS)):
            now, previous = COUPLING[p][j]
            noise[:, p] += now * sources[1:, j] + previous * sources[:-1, j]
    return noise


PROCESSES = {"uncoupled": uncoupled_noise, "coupled": coupled_noise, "common": common_noise}


def process_noise(name, seed, count):
    rng = np.random.default_rng(seed)
    return PROCESSES[name](rng, count, SIGMA[name])


def symbols_and_samples(rng, noise):
    """Random 16-PAM symbols plus integer noise, wrapped as the precoded line is."""
    symbols = rng.integers(0, 16, noise.shape)
    rounded = np.rint(noise).astype(np.int64)
    samples = [[wrap(level(int(x)) + int(n), 12) for x, n in zip(row_x, row_n)]
               for row_x, row_n in zip(symbols, rounded)]
    return symbols.tolist(), samples


# RUNNING THE MODEL

class Stream:
    def __init__(self, older_taps):
        self.canceller = Canceller(older_taps)
        self.inputs = []
        self.outputs = []
        self.errors = []
        self.sums = []

    def send(self, gap, frame, samples):
        self.sums.append(self.canceller.prediction_sums())
        decisions, errors, softs = self.canceller.step(samples, frame)
        self.inputs.append((gap, int(frame), pack(samples, 12)))
        self.outputs.append((pack(decisions, 4), pack(errors, 12), pack(softs, 12)))
        self.errors.append(errors)
        return decisions, errors, softs


def stream_start(older_taps, words):
    stream = Stream(older_taps)
    stream.canceller.write_control(3)
    for index, word in enumerate(words):
        stream.canceller.write_shadow(index, word)
    stream.canceller.arm_swap()
    return stream


def update_start(older_taps):
    stream = Stream(older_taps)
    stream.canceller.write_control(1)
    return stream


def update_finish(stream):
    rows = [[capture_word(e) for e in errors] for errors in stream.errors[:CAPTURE_ROWS]]
    stats, aborted, words = update(rows, stream.canceller.older_taps)
    status = stream.canceller.load(aborted, words)
    return status, words


def trained_words(process, seed, older_taps):
    """Coefficients that an update would load after a capture of this process."""
    rng = np.random.default_rng(seed + 1)
    _, samples = symbols_and_samples(rng, process_noise(process, seed, CAPTURE_ROWS))
    stream = update_start(older_taps)
    for row in samples:
        stream.send(1, False, row)
    status, words = update_finish(stream)
    if status != "DONE":
        raise RuntimeError(f"training on {process} noise gave {status}")
    return words


def update_gaps(count):
    return [UPDATE_GAPS[k % len(UPDATE_GAPS)] for k in range(count)]


# CASES

def stream_workload(older_taps):
    words = trained_words("coupled", 101, older_taps)
    count = 2000
    rng = np.random.default_rng(102)
    _, samples = symbols_and_samples(rng, process_noise("coupled", 103, count))
    stream = stream_start(older_taps, words)
    for k, row in enumerate(samples):
        stream.send(1, k % FRAME_PERIOD == 0, row)
    return stream, words, None


def gap_pattern(rng, count):
    gaps = []
    while len(gaps) < count:
        kind = rng.random()
        if kind < 0.45:
            gaps += [1] * int(rng.integers(2, 24))
        elif kind < 0.8:
            gaps += [2] * int(rng.integers(1, 12))
        elif kind < 0.95:
            gaps += [int(rng.choice((1, 2))) for _ in range(int(rng.integers(4, 16)))]
        else:
            gaps.append(int(rng.integers(3, 40)))
    return gaps[:count]


def corner_words(rng, older_taps):
    """A set with every word nonzero, the format's ends included, and pair 0 unstable."""
    words = [0] * word_count(older_taps)
    for p in range(PAIRS):
        for q in range(PAIRS):
            words[matrix_index(p, q)] = int(rng.choice((-1, 1)) * rng.integers(8, 120))
        for lag in range(2, older_taps + 2):
            words[tap_index(p, lag, older_taps)] = int(rng.choice((-1, 1)) * rng.integers(4, 160))
    words[matrix_index(0, 0)] = -2048
    words[tap_index(0, 2, older_taps)] = 2047
    words[tap_index(0, older_taps + 1, older_taps)] = -2048
    words[matrix_index(1, 0)] = 512
    words[matrix_index(1, 1)] = 614
    words[matrix_index(2, 2)] = -410
    words[matrix_index(3, 3)] = 2047 // 3
    words[matrix_index(3, 2)] = 1
    words[tap_index(3, 2, older_taps)] = -1
    return words


def targeted_samples(rng, canceller, symbols):
    """Samples chosen from the prediction so that soft values and errors land on corners."""
    sums = canceller.prediction_sums()
    samples = []
    for p in range(PAIRS):
        mode = rng.random()
        offset = (512 - sums[p]) >> 10
        if mode < 0.4:
            soft = level(symbols[p]) + int(rng.integers(-40, 41))
            samples.append(sample_for_soft(wrap(soft, 12), sums[p]))
            continue
        if mode < 0.65:
            soft = 256 * int(rng.integers(0, 16)) + int(rng.integers(-2, 2))
            samples.append(sample_for_soft(wrap(soft, 12), sums[p]))
            continue
        if mode < 0.85:
            # An error at either end of its range, where the prediction reaches it.
            target = int(rng.choice((-2048, 2047)))
            within = wrap(target + offset, 12)
            if -128 <= within <= 127:
                soft = wrap(level(symbols[p]) + within, 12)
                samples.append(sample_for_soft(soft, sums[p]))
                continue
        samples.append(int(rng.integers(-2048, 2048)))
    return samples


def stream_gaps(older_taps):
    rng = np.random.default_rng(201)
    words = corner_words(rng, older_taps)
    count = 3000
    gaps = gap_pattern(rng, count)
    stream = stream_start(older_taps, words)
    for k in range(count):
        symbols = [int(x) for x in rng.integers(0, 16, PAIRS)]
        samples = targeted_samples(rng, stream.canceller, symbols)
        frame = k == 0 or rng.random() < 0.03
        stream.send(gaps[k], frame, samples)
    return stream, words, None


def stream_swap(older_taps):
    rng = np.random.default_rng(301)
    words = [0] * word_count(older_taps)
    for index in range(len(words)):
        words[index] = int(rng.choice((-1, 1)) * rng.integers(100, 400))
    count = 48
    gaps = [1] * 8 + [int(rng.choice((1, 2, 3))) for _ in range(count - 8)]
    stream = stream_start(older_taps, words)

    # The flag comes after a few vectors, so that the flagged vector has a
    # history and shows that it is predicted from the old (zero) set. The
    # errors ahead of it sit at an end of the slicer's range, so that the
    # products of the next vectors show which set they were formed from.
    flagged = 6
    for k in range(count):
        symbols = [int(x) for x in rng.integers(0, 16, PAIRS)]
        if k < flagged:
            samples = [wrap(level(x) + int(rng.choice((-128, 127))), 12) for x in symbols]
        else:
            sums = stream.canceller.prediction_sums()
            samples = [sample_for_soft(wrap(level(symbols[p]) + int(rng.integers(-100, 101)), 12), sums[p])
                       for p in range(PAIRS)]
        stream.send(gaps[k], k in (flagged, flagged + 1, flagged + 4, flagged + 16), samples)
    return stream, words, None


def update_case(samples, older_taps, gaps=None):
    stream = update_start(older_taps)
    gaps = gaps or update_gaps(len(samples))
    for k, (gap, row) in enumerate(zip(gaps, samples)):
        stream.send(gap, k % FRAME_PERIOD == 0, row)
    status, words = update_finish(stream)
    return stream, None, (status, words)


def update_coupled(older_taps):
    rng = np.random.default_rng(401)
    _, samples = symbols_and_samples(rng, process_noise("coupled", 402, UPDATE_VECTORS))
    return update_case(samples, older_taps)


def update_zero(older_taps):
    rng = np.random.default_rng(501)
    _, samples = symbols_and_samples(rng, np.zeros((UPDATE_VECTORS, PAIRS)))
    return update_case(samples, older_taps)


def update_constant(older_taps):
    rng = np.random.default_rng(601)
    offsets = np.tile(np.array([45.0, -70.0, 100.0, -3.0]), (UPDATE_VECTORS, 1))
    _, samples = symbols_and_samples(rng, offsets)
    return update_case(samples, older_taps)


def update_fullscale(older_taps):
    """Errors at the ends of the slicer's range: random, delayed, alternating and random."""
    rng = np.random.default_rng(701)
    ends = rng.choice((-128, 127), (UPDATE_VECTORS + 1, 2))
    noise = np.empty((UPDATE_VECTORS, PAIRS))
    noise[:, 0] = ends[1:, 0]
    noise[:, 1] = ends[:-1, 0]
    noise[:, 2] = np.where(np.arange(UPDATE_VECTORS) % 2 == 0, -128, 127)
    noise[:, 3] = ends[1:, 1]
    _, samples = symbols_and_samples(rng, noise)
    return update_case(samples, older_taps)


def update_common(older_taps):
    rng = np.random.default_rng(801)
    _, samples = symbols_and_samples(rng, process_noise("common", 802, UPDATE_VECTORS))
    return update_case(samples, older_taps)


def update_abort(older_taps):
    """Pair 0 repeats 2.5 times the previous error of pair 1, so B[0][1] leaves the word format."""
    rng = np.random.default_rng(901)
    noise = rng.integers(-50, 51, (UPDATE_VECTORS + 1, PAIRS)).astype(float)
    noise[1:, 0] = np.rint(2.5 * noise[:-1, 1])
    _, samples = symbols_and_samples(rng, noise[1:])
    return update_case(samples, older_taps)


def update_paced(older_taps):
    """Coupled crosstalk with random gaps of 1 to 16 cycles, slower than the walk on average."""
    rng = np.random.default_rng(1001)
    _, samples = symbols_and_samples(rng, process_noise("coupled", 1002, UPDATE_VECTORS))
    gaps = [int(gap) for gap in rng.integers(1, 17, UPDATE_VECTORS)]
    return update_case(samples, older_taps, gaps)


CASES = {
    "stream_workload": stream_workload,
    "stream_gaps": stream_gaps,
    "stream_swap": stream_swap,
    "update_coupled": update_coupled,
    "update_zero": update_zero,
    "update_constant": update_constant,
    "update_fullscale": update_fullscale,
    "update_common": update_common,
    "update_abort": update_abort,
    "update_paced": update_paced,
}

ABORTING = {"update_abort"}


# FILES

def write_case(directory, name, stream, coefficients, result):
    lines = [f"{gap} {frame} {data:012x}" for gap, frame, data in stream.inputs]
    (directory / f"{name}.in").write_text("\n".join(lines) + "\n")
    lines = [f"{decisions:04x} {errors:012x} {softs:012x}" for decisions, errors, softs in stream.outputs]
    (directory / f"{name}.out").write_text("\n".join(lines) + "\n")
    if coefficients is not None:
        (directory / f"{name}.coef").write_text("".join(f"{w & 0xfff:03x}\n" for w in coefficients))
    if result is not None:
        status, words = result
        text = "abort\n" if status == "ABORTED" else "".join(f"{w & 0xfff:03x}\n" for w in words)
        (directory / f"{name}.words").write_text(text)


def corner_counts(stream):
    errors = [e for row in stream.errors for e in row]
    softs = [soft for _, _, data in stream.outputs for soft in unpack(data, 12)]
    samples = [sample for _, _, data in stream.inputs for sample in unpack(data, 12)]
    sums = [total for row in stream.sums for total in row]
    rounded = [1024 * y - total + 512 for y, total in zip(samples, sums)]
    return {
        "error -2048": errors.count(-2048),
        "error 2047": errors.count(2047),
        "|error| > 128": sum(abs(e) > 128 for e in errors),
        "soft at a boundary": sum((s & 0xff) in (0, 255) for s in softs),
        "rounding tie": sum(total % 1024 == 512 for total in sums),
        "sum beyond 22 bits": sum(not -(1 << 21) <= value < (1 << 21) for value in rounded),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the canceller.")
    parser.add_argument("--older-taps", type=int, default=None)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    older_taps = arguments.older_taps or older_taps_of_rtl()
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    summary = []
    for name in arguments.case or CASES:
        stream, coefficients, result = CASES[name](older_taps)
        write_case(arguments.out, name, stream, coefficients, result)
        cycles = sum(gap + 1 for gap, _, _ in stream.inputs)
        note = ""
        if result is not None:
            note = result[0]
            failed |= result[0] != ("ABORTED" if name in ABORTING else "DONE")
        if name == "stream_gaps":
            note = ", ".join(f"{key} {value}" for key, value in corner_counts(stream).items())
        summary.append(f"{name:18s} {len(stream.inputs):6d} vectors {cycles:7d} cycles  {note}".rstrip())

    if not arguments.case:
        lines = [f"Generated by model/make_vectors.py at OLDER_TAPS = {older_taps}. Do not edit.", ""]
        (arguments.out / "README").write_text("\n".join(lines + summary) + "\n")
    print(f"OLDER_TAPS = {older_taps}")
    print("\n".join(summary))
    if failed:
        print("an update case did not end as intended", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
