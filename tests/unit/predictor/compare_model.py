#!/usr/bin/env python3
"""Compare golden.py with the reference model (model/axc_model.py) on one stream."""

import argparse
import pathlib
import random
import sys

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
sys.path.insert(0, str(HERE))

import axc_model  # noqa: E402
import golden  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="give golden.py one wrong sample (a check of this comparison)")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    taps = arguments.taps
    words = axc_model.word_count(taps)

    model = axc_model.Canceller(taps)
    model.write_control(1)
    idle = dict(reset=0, valid=0, frame=0, data=0, load_valid=0, load_index=0,
                load_data=0, armed=0, cancel=1, read_index=0)
    rows = [dict(idle, reset=1) for _ in range(3)]
    expected = []
    for _ in range(arguments.vectors):
        for _ in range(rng.choice([1, 1, 1, 2, 5])):
            row = dict(idle, armed=int(model.swap_armed))
            pick = rng.random()
            if pick < 0.08:
                index = rng.randrange(words)
                value = rng.randrange(4096)
                row.update(load_valid=1, load_index=index, load_data=value)
                model.write_shadow(index, value)
            elif pick < 0.12:
                model.arm_swap()
            rows.append(row)
        samples = [rng.randint(-2048, 2047) for _ in range(4)]
        frame = int(rng.random() < 0.2)
        rows.append(dict(idle, valid=1, frame=frame, data=golden.pack(samples, 12),
                         armed=int(model.swap_armed)))
        decisions, errors, softs = model.step(samples, bool(frame))
        expected.append((golden.pack(decisions, 4), golden.pack(errors, 12),
                         golden.pack(softs, 12)))
    rows += [dict(idle) for _ in range(8)]
    if arguments.corrupt:
        vector = next(row for row in rows[len(rows) // 2:] if row["valid"])
        vector["data"] ^= 1 << 11

    lines, summary = golden.expect(rows, taps)
    fb = []
    dm = []
    for line in lines:
        fields = [int(field, 16) for field in line.split()]
        if fields[1]:
            fb.append((fields[2], fields[3]))
        if fields[4]:
            dm.append(fields[6])
    misses = 0
    if len(fb) != len(expected) or len(dm) != len(expected):
        misses += 1
        print(f"count: golden {len(fb)} and {len(dm)} outputs, model {len(expected)} vectors")
    for index, (want, fb_got, dm_got) in enumerate(zip(expected, fb, dm)):
        if fb_got != want[:2] or dm_got != want[2]:
            misses += 1
            if misses <= 5:
                print(f"vector {index}: golden {fb_got} {dm_got:x}, model {want}")
    print(f"{summary['vectors']} vectors, {summary['swaps']} swaps, {misses} differences")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
