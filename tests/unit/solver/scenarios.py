import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import axc_solver_model as model  # noqa: E402

ROWS = 4096


# CAPTURES

def quantize(values):
    return numpy.clip(numpy.rint(values), -2048, 2047).astype(numpy.int64)


def autoregressive(generator, rho, sigma, count=ROWS):
    drive = generator.normal(0.0, sigma * numpy.sqrt(1.0 - rho * rho), count)
    series = numpy.zeros(count)
    state = generator.normal(0.0, sigma)
    for k in range(count):
        state = rho * state + drive[k]
        series[k] = state
    return series


def capture(name, generator):
    if name == "zero":
        return numpy.zeros((ROWS, 4), dtype=numpy.int64)
    if name == "constant":
        levels = generator.integers(-2048, 2048, 4)
        return numpy.tile(levels, (ROWS, 1)).astype(numpy.int64)
    if name == "constant_mixed":
        levels = generator.integers(-2048, 2048, 4)
        levels[generator.integers(0, 4)] = generator.integers(-16, 17)
        return numpy.tile(levels, (ROWS, 1)).astype(numpy.int64)
    if name == "constant_same":
        level = generator.integers(-2048, 2048)
        return numpy.full((ROWS, 4), level, dtype=numpy.int64)
    if name == "constant_full_scale":
        return numpy.full((ROWS, 4), -2048, dtype=numpy.int64)
    if name == "full_scale":
        signs = generator.integers(0, 2, (ROWS, 4))
        return numpy.where(signs == 1, 2047, -2048).astype(numpy.int64)
    if name == "uniform":
        return generator.integers(-2048, 2048, (ROWS, 4)).astype(numpy.int64)
    if name == "near_singular":
        series = generator.normal(0.0, 30.0, ROWS)
        return quantize(numpy.tile(series[:, None], (1, 4)))
    if name == "ar1_uncoupled":
        return quantize(numpy.stack([autoregressive(generator, 0.9, 30.0) for _ in range(4)], axis=1))
    if name == "common":
        series = autoregressive(generator, 0.8, 30.0)
        return quantize(numpy.tile(series[:, None], (1, 4)))
    if name == "common_independent":
        series = autoregressive(generator, 0.8, 30.0)
        own = generator.normal(0.0, 10.0, (ROWS, 4))
        return quantize(series[:, None] + own)
    if name == "coupled":
        mixing = generator.normal(0.0, 0.3, (4, 4))
        state = numpy.zeros(4)
        rows = numpy.zeros((ROWS, 4))
        for k in range(ROWS):
            state = numpy.clip(mixing @ state + generator.normal(0.0, 20.0, 4), -2000, 2000)
            rows[k] = state
        return quantize(rows)
    if name == "small":
        return generator.integers(-1, 2, (ROWS, 4)).astype(numpy.int64)
    if name == "random_scale":
        sigma = float(numpy.exp(generator.uniform(numpy.log(0.3), numpy.log(900.0))))
        rho = generator.uniform(-0.95, 0.95)
        common = autoregressive(generator, rho, sigma)
        weights = generator.uniform(-1.0, 1.0, 4)
        own = generator.normal(0.0, sigma * generator.uniform(0.05, 1.0), (ROWS, 4))
        return quantize(common[:, None] * weights + own)
    raise ValueError(name)


CAPTURE_NAMES = [
    "zero", "constant", "constant_mixed", "constant_same", "constant_full_scale", "full_scale", "uniform",
    "near_singular", "ar1_uncoupled", "common", "common_independent", "coupled",
    "small", "random_scale",
]


def statistics(errors, older_taps):
    rows = numpy.asarray(errors, dtype=numpy.int64)
    taps = older_taps
    stats = [0] * model.stat_count(taps)

    def lagged(m, p, q):
        return int(numpy.dot(rows[m:, p], rows[:ROWS - m, q]))

    for p in range(4):
        for q in range(p, 4):
            stats[model.r0_index(p, q)] = lagged(0, p, q)
    for m in range(1, taps + 1):
        for p in range(4):
            for q in range(4):
                stats[model.lag_index(m, p, q, taps)] = lagged(m, p, q)
    for p in range(4):
        stats[model.lag_index(taps + 1, p, p, taps)] = lagged(taps + 1, p, p)
    return stats


def random_stats(generator, older_taps):
    bits = int(generator.integers(1, 37))
    return [int(generator.integers(-(1 << (bits - 1)), 1 << (bits - 1))) for _ in range(model.stat_count(older_taps))]


# FLOATING-POINT SOLVE OF THE SAME EQUATIONS

def reference(stats, older_taps):
    taps = older_taps
    shift = model.normal_shift(stats)
    normal = numpy.array([value >> shift for value in stats], dtype=float)
    delta = model.DELTA
    matrix = numpy.array([[normal[model.r0_index(i, j)] for j in range(4)] for i in range(4)]) + delta * numpy.eye(4)
    lag = numpy.array([[normal[model.lag_index(1, p, q, taps)] for q in range(4)] for p in range(4)])
    coupling = numpy.rint(numpy.linalg.solve(matrix, lag.T).T * 1024)
    words = list(coupling.reshape(-1))
    coupling = coupling / 1024
    for p in range(4):
        own = [normal[model.own_lag_index(p, m, taps)] for m in range(taps + 2)]
        toeplitz = numpy.array([[own[abs(i - j)] for j in range(taps)] for i in range(taps)]) + delta * numpy.eye(taps)
        right = numpy.array([
            own[l] - sum(coupling[p][q] * normal[model.lag_index(l - 1, q, p, taps)] for q in range(4))
            for l in range(2, taps + 2)])
        words += list(numpy.rint(numpy.linalg.solve(toeplitz, right) * 1024))
    return [int(w) for w in words]
