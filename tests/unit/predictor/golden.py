#!/usr/bin/env python3
"""Stimulus and expected outputs for the predictor bench.

The expected values come from the formulas of the design plan (Number
formats, Prediction loop) and the swap rule of the interface specification,
worked out per vector, and from the pipeline depths of the plan. Nothing here
copies the structure of the RTL.
"""

import argparse
import pathlib
import random

MASK12 = 0xFFF


def signed12(value):
    value &= MASK12
    return value - 4096 if value & 0x800 else value


def level(decision):
    return 256 * decision - 1920


def slice_pair(sample, prediction):
    soft = ((1024 * sample + 512 - prediction) >> 10) & MASK12
    decision = (soft >> 8) ^ 8
    error = signed12(sample - level(decision))
    return soft, decision, error


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


class Stimulus:
    """Cycle inputs, with a simple model of the update control's arming."""

    def __init__(self, seed, taps, cycles, flags):
        self.random = random.Random(seed)
        self.taps = taps
        self.words = 16 + 4 * taps
        self.cycles = cycles
        self.flags = flags
        self.rows = []

    def coefficient(self):
        pick = self.random.random()
        if pick < 0.1:
            return self.random.choice([-2048, 2047, -1, 0, 1, 1024, -1024])
        if pick < 0.5:
            return self.random.randint(-300, 300)
        return self.random.randint(-2048, 2047)

    def sample(self):
        if self.random.random() < 0.5:
            return self.random.randint(-2048, 2047)
        value = level(self.random.randint(0, 15)) + self.random.randint(-90, 90)
        return signed12(value)

    def build(self):
        rng = self.random
        reset_left = 5
        gap = 0
        armed = 0
        swap_done = 0
        cancel = 1
        load_next = None          # next word of an update load
        hold_armed = False        # leave the arming up during the first word
        quiet = False             # no vectors until a loaded set is armed
        flag_next = False
        for cycle in range(self.cycles):
            if reset_left == 0 and rng.random() < self.flags["reset"]:
                reset_left = rng.randint(1, 4)
            reset = 1 if reset_left > 0 else 0
            if reset_left > 0:
                reset_left -= 1
                if reset_left == 0 and rng.random() < self.flags["quiet_restart"]:
                    quiet = True

            # sample stream, at least one idle cycle between vectors
            valid = 0
            frame = 0
            data = 0
            gap += 1
            if gap >= 2 and not quiet:
                if gap == 2 and rng.random() < self.flags["full_rate"]:
                    valid = 1
                elif gap > 2 and rng.random() < 0.35:
                    valid = 1
            if valid:
                gap = 0
                frame = 1 if flag_next or rng.random() < self.flags["frame"] else 0
                flag_next = False
                data = pack([self.sample() for _ in range(4)], 12)

            # coefficient writes
            load_valid = 0
            load_index = rng.randrange(64)
            load_data = rng.randrange(4096)
            disarm = False
            arm = False
            if load_next is None and (rng.random() < self.flags["load"] or (quiet and not reset)):
                load_next = 0
                hold_armed = rng.random() < 0.3
            if load_next is not None:
                load_valid = 1
                load_index = load_next
                load_data = self.coefficient() & MASK12
                if load_next == 0 and not hold_armed:
                    disarm = True
                if load_next == 1:
                    disarm = True
                load_next += 1
                if load_next == self.words:
                    load_next = None
                    arm = True
                    if quiet:
                        quiet = False
                        flag_next = True
            elif quiet:
                pass
            elif rng.random() < self.flags["ring_write"]:
                load_valid = 1
                load_index = rng.choice([rng.randrange(self.words), rng.randrange(64)])
                load_data = self.coefficient() & MASK12
                disarm = True
            elif rng.random() < self.flags["arm"]:
                arm = True

            if rng.random() < self.flags["cancel"]:
                cancel ^= 1
            read_index = rng.randrange(64)

            self.rows.append(dict(
                reset=reset, valid=valid, frame=frame, data=data,
                load_valid=load_valid, load_index=load_index, load_data=load_data,
                armed=armed, cancel=cancel, read_index=read_index))

            # the control's arming for the next cycle
            take = valid and frame and armed and not load_valid and not reset
            if reset:
                armed = 0
            elif swap_done or disarm:
                armed = 0
            elif arm:
                armed = 1
            swap_done = 1 if take else 0
        return self.rows


def expect(rows, taps):
    words = 16 + 4 * taps
    cycles = len(rows)
    resets = [row["reset"] for row in rows]

    # coefficient sets, cycle by cycle
    shadow = [0] * words
    active = [0] * words
    take = [0] * cycles
    readback = []
    swap_done = [0] * (cycles + 1)
    snapshot_at = {}
    for cycle, row in enumerate(rows):
        index = row["read_index"]
        readback.append((shadow[index] if index < words else 0,
                         active[index] if index < words else 0))
        take[cycle] = int(row["valid"] and row["frame"] and row["armed"]
                          and not row["load_valid"] and not row["reset"])
        if take[cycle]:
            snapshot_at[cycle] = list(shadow)
        swap_done[cycle + 1] = take[cycle]
        if row["reset"]:
            shadow = [0] * words
            active = [0] * words
            continue
        if take[cycle]:
            active[16:] = shadow[16:]
        if swap_done[cycle]:
            active[:16] = shadow[:16]
        if row["load_valid"] and row["load_index"] < words:
            shadow[row["load_index"]] = signed12(row["load_data"])

    # vectors, each predicted from the set of the last swap before it
    results = {}
    errors_before = [[0] * 4 for _ in range(taps + 1)]   # e(k-1) .. e(k-L-1)
    coefficients = [0] * words
    last_vector = None
    for cycle, row in enumerate(rows):
        if not row["valid"] or row["reset"]:
            continue
        if last_vector is not None and any(resets[last_vector + 1:cycle]):
            errors_before = [[0] * 4 for _ in range(taps + 1)]
            coefficients = [0] * words
        samples = [signed12(row["data"] >> (12 * pair)) for pair in range(4)]
        softs, decisions, errors = [], [], []
        for pair in range(4):
            prediction = 0
            if row["cancel"]:
                for q in range(4):
                    prediction += coefficients[4 * pair + q] * errors_before[0][q]
                for lag in range(2, taps + 2):
                    prediction += coefficients[16 + taps * pair + lag - 2] * errors_before[lag - 1][pair]
            soft, decision, error = slice_pair(samples[pair], prediction)
            softs.append(soft)
            decisions.append(decision)
            errors.append(error)
        results[cycle] = dict(soft=pack(softs, 12), decision=pack(decisions, 4),
                              error=pack(errors, 12), frame=row["frame"])
        errors_before = [errors] + errors_before[:-1]
        if take[cycle]:
            coefficients = snapshot_at[cycle]
        last_vector = cycle

    def arrives(start, stages):
        end = start + stages
        return end <= cycles and not any(resets[start:end])

    soft_at, fb_at, dm_at = {}, {}, {}
    for cycle, result in results.items():
        if arrives(cycle, 3):
            soft_at[cycle + 3] = result
        if arrives(cycle, 4):
            fb_at[cycle + 4] = result
        if arrives(cycle, 6):
            dm_at[cycle + 6] = result

    lines = []
    fb = dict(soft=0, decision=0, error=0, frame=0)
    dm = dict(soft=0, decision=0, error=0, frame=0)
    checking = False
    for cycle in range(cycles):
        if cycle > 0 and resets[cycle - 1]:
            fb = dict(soft=0, decision=0, error=0, frame=0)
            dm = dict(soft=0, decision=0, error=0, frame=0)
            checking = True
        if cycle in fb_at:
            fb = fb_at[cycle]
        if cycle in dm_at:
            dm = dm_at[cycle]
        soft = soft_at.get(cycle)
        fields = [
            int(checking),
            int(cycle in fb_at), fb["decision"], fb["error"],
            int(cycle in dm_at), dm["frame"], dm["soft"], dm["decision"],
            swap_done[cycle], readback[cycle][0] & MASK12, readback[cycle][1] & MASK12,
            int(soft is not None),
            soft["frame"] if soft else 0, soft["soft"] if soft else 0,
            soft["decision"] if soft else 0, soft["error"] if soft else 0,
        ]
        lines.append(" ".join(f"{value:x}" for value in fields))
    guarded = sum(1 for row in rows if row["valid"] and row["frame"] and row["armed"]
                  and row["load_valid"] and not row["reset"])
    uncancelled = sum(1 for cycle in results if rows[cycle]["cancel"])
    summary = dict(vectors=len(results), uncancelled=uncancelled, swaps=sum(take),
                   guarded=guarded, outputs=len(dm_at),
                   resets=sum(1 for c in range(1, cycles) if resets[c] and not resets[c - 1]))
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--profile", choices=["mixed", "full_rate"], default="mixed")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip one bit of fb_error in this output (a check of the bench)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flags = dict(reset=1 / 4000, full_rate=0.7, frame=1 / 6, load=1 / 600,
                 ring_write=1 / 400, arm=1 / 300, cancel=1 / 800, quiet_restart=0.5)
    if arguments.profile == "full_rate":
        flags.update(full_rate=1.0, reset=1 / 20000, cancel=1 / 5000)
    rows = Stimulus(arguments.seed, arguments.taps, arguments.cycles, flags).build()
    lines, summary = expect(rows, arguments.taps)

    if arguments.corrupt is not None:
        hits = [i for i, line in enumerate(lines) if line.split()[1] == "1"]
        target = hits[min(arguments.corrupt, len(hits) - 1)]
        fields = lines[target].split()
        fields[3] = f"{int(fields[3], 16) ^ 0x10:x}"
        lines[target] = " ".join(fields)

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.txt", "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{row[key]:x}" for key in (
                "reset", "valid", "frame", "data", "load_valid", "load_index",
                "load_data", "armed", "cancel", "read_index")) + "\n")
    (folder / "expected.txt").write_text("\n".join(lines) + "\n")
    print(" ".join(f"{key}={value}" for key, value in summary.items()))


if __name__ == "__main__":
    main()
