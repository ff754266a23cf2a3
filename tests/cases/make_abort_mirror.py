#!/usr/bin/env python3
"""Writes update_abort_mirror into tests/cases: update_abort with pair 0 taken as
-2.5 times the previous error of pair 1, so that B[0][1] leaves the word format
below -2 where update_abort leaves it above 2. Both solves must abort at the
same solver operation, which is checked here on the solver model."""
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import axc_solver_model as solver_model
from axc_model import older_taps_of_rtl
from make_vectors import PAIRS, UPDATE_VECTORS, symbols_and_samples, update_abort, update_case, write_case


def update_abort_mirror(older_taps):
    rng = np.random.default_rng(901)
    noise = rng.integers(-50, 51, (UPDATE_VECTORS + 1, PAIRS)).astype(float)
    noise[1:, 0] = np.rint(-2.5 * noise[:-1, 1])
    _, samples = symbols_and_samples(rng, noise[1:])
    return update_case(samples, older_taps)


# OPERATION COUNT
# Each product-sum and each quotient of the model is one solver operation, in
# the order of the solver specification. The last ratio is the one whose word
# failed.
operations = 0
last_ratio = 0
model_dot = solver_model.dot
model_divide = solver_model.divide
model_to_word = solver_model.to_word


def counted_dot(*arguments):
    global operations
    operations += 1
    return model_dot(*arguments)


def counted_divide(*arguments):
    global operations
    operations += 1
    return model_divide(*arguments)


def watched_to_word(ratio):
    global last_ratio
    last_ratio = ratio
    return model_to_word(ratio)


solver_model.dot = counted_dot
solver_model.divide = counted_divide
solver_model.to_word = watched_to_word


def main():
    global operations
    older_taps = int(sys.argv[1]) if len(sys.argv) > 1 else older_taps_of_rtl()
    outcomes = {}
    for case in (update_abort, update_abort_mirror):
        operations = 0
        stream, coefficients, result = case(older_taps)
        outcomes[case.__name__] = (result[0], operations)
        print(f"{case.__name__}: {result[0]} at solver operation {operations}, "
              f"last word check on a ratio of {last_ratio / 2 ** 24:+.4f}")
        if case is update_abort_mirror:
            write_case(HERE, case.__name__, stream, coefficients, result)
    if outcomes["update_abort_mirror"][0] != "ABORTED" or \
            outcomes["update_abort"] != outcomes["update_abort_mirror"]:
        print("update_abort_mirror does not abort at the operation of update_abort", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
