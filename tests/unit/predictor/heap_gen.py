#!/usr/bin/env python3
"""Write the carry-save compression networks of the predictor.

Emits rtl/axc_predictor_heap_a.sv (loop stage A), rtl/axc_predictor_heap_b.sv
(loop stage B, down to two rows) and rtl/axc_predictor_tap_heap.sv (first
cycle of the older-tap sum, one body for each legal OLDER_TAPS).

Each column is reduced greedily: the three earliest bits go into a full adder
until the column is low enough, with a half adder for the last bit over.
Arrival times are in rough XOR2 delays.
"""

import argparse
import pathlib

WIDTH = 22                 # sums are kept modulo 2^22
ROW_BITS = 13              # one Booth row, sign inverted
DIGITS = 6                 # radix-4 digits of a 12-bit coefficient
LOOP_ROWS = 3              # bits a column left in the stage A register
TAP_ROWS = 3               # bits a column left in the tap register
TAP_RANGE = range(2, 6)    # legal OLDER_TAPS

PARTIAL_TIME = 1.8         # AO22 and XOR after a register
TAP_PARTIAL_TIME = 2.8     # the tap selects are decoded on the way
TAP_NEGATE_TIME = 1.2
TAP_ROW_TIME = 0.5         # AND with the registered cancel
SUM_FROM_AB = 2.0
SUM_FROM_C = 1.0
CARRY = 0.9
HALF_SUM = 1.0
HALF_CARRY = 0.6


def row_constant(rows_per_digit):
    """Correction for the inverted sign bits, modulo 2^22."""
    total = sum(1 << (ROW_BITS - 1 + 2 * j) for j in range(DIGITS))
    return (-rows_per_digit * total) % (1 << WIDTH)


class Heap:
    def __init__(self, prefix):
        self.prefix = prefix
        self.columns = [[] for _ in range(WIDTH)]
        self.wires = []
        self.lines = []
        self.full = 0
        self.half = 0

    def add(self, column, name, time):
        if column < WIDTH:
            self.columns[column].append((name, time))

    def add_constant(self, value):
        for column in range(WIDTH):
            if (value >> column) & 1:
                self.add(column, "1'b1", 0.0)

    def wire(self):
        name = f"{self.prefix}{len(self.wires)}"
        self.wires.append(name)
        return name

    def full_adder(self, column, a, b, c):
        total = self.wire()
        self.lines.append(f"assign {total} = {a[0]} ^ {b[0]} ^ {c[0]};")
        time = max(max(a[1], b[1]) + SUM_FROM_AB, c[1] + SUM_FROM_C)
        self.add(column, total, time)
        if column + 1 < WIDTH:
            carry = self.wire()
            self.lines.append(
                f"assign {carry} = ({a[0]} & {b[0]}) | ({a[0]} & {c[0]}) | ({b[0]} & {c[0]});")
            self.add(column + 1, carry, max(a[1], b[1], c[1]) + CARRY)
        self.full += 1

    def half_adder(self, column, a, b):
        total = self.wire()
        self.lines.append(f"assign {total} = {a[0]} ^ {b[0]};")
        self.add(column, total, max(a[1], b[1]) + HALF_SUM)
        if column + 1 < WIDTH:
            carry = self.wire()
            self.lines.append(f"assign {carry} = {a[0]} & {b[0]};")
            self.add(column + 1, carry, max(a[1], b[1]) + HALF_CARRY)
        self.half += 1

    def reduce(self, height):
        for column in range(WIDTH):
            bits = self.columns[column]
            while len(bits) > height:
                bits.sort(key=lambda bit: bit[1])
                if len(bits) == height + 1:
                    a, b = bits.pop(0), bits.pop(0)
                    self.half_adder(column, a, b)
                else:
                    a, b, c = bits.pop(0), bits.pop(0), bits.pop(0)
                    self.full_adder(column, a, b, c)

    def heights(self):
        return [len(bits) for bits in self.columns]

    def latest(self):
        return max(bit[1] for bits in self.columns for bit in bits)

    def pack(self, output, rows):
        lines = []
        for row in range(rows):
            for column in range(WIDTH):
                bits = self.columns[column]
                value = bits[row][0] if row < len(bits) else "1'b0"
                lines.append(f"assign {output}[{row * WIDTH + column}] = {value};")
        return lines


def add_partials(heap, port, products, time):
    for product in range(products):
        for digit in range(DIGITS):
            for bit in range(ROW_BITS):
                index = (product * DIGITS + digit) * ROW_BITS + bit
                heap.add(2 * digit + bit, f"{port}[{index}]", time)


def loop_heap_a():
    heap = Heap("node_")
    add_partials(heap, "partial", 4, PARTIAL_TIME)
    for bit in range(12):
        heap.add(10 + bit, f"sample[{bit}]", 0.0)
    for bit in range(WIDTH):
        heap.add(bit, f"tap[{bit}]", TAP_ROW_TIME)
    for bit in range(13):
        heap.add(bit, f"negate[{bit}]", 0.0)
    heap.add_constant((512 + row_constant(4)) % (1 << WIDTH))
    start = heap.heights()
    heap.reduce(LOOP_ROWS)
    return heap, start


def loop_heap_b(heights):
    heap = Heap("node_")
    for column, height in enumerate(heights):
        for row in range(height):
            heap.add(column, f"rows[{row * WIDTH + column}]", 0.0)
    heap.reduce(2)
    return heap


def tap_heap(taps):
    heap = Heap("node_")
    add_partials(heap, "partial", taps, TAP_PARTIAL_TIME)
    for tap in range(taps):
        for digit in range(DIGITS):
            heap.add(2 * digit, f"negate[{tap * DIGITS + digit}]", TAP_NEGATE_TIME)
    heap.add_constant(row_constant(taps))
    start = heap.heights()
    heap.reduce(TAP_ROWS)
    return heap, start


def body(heap, output, rows, indent):
    pad = " " * indent
    text = [f"{pad}logic {wire};" for wire in heap.wires]
    text.append("")
    text += [pad + line for line in heap.lines]
    text.append("")
    text += [pad + line for line in heap.pack(output, rows)]
    return text


def write(path, text):
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="output folder")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.rtl)

    heap_a, start_a = loop_heap_a()
    heights_a = heap_a.heights()
    text = [
        "// Stage A compression of one pair's prediction sum, written by tests/unit/predictor/heap_gen.py.",
        "module axc_predictor_heap_a (",
        f"  input  logic [{4 * DIGITS * ROW_BITS - 1}:0] partial,",
        "  input  logic [11:0] sample,",
        f"  input  logic [{WIDTH - 1}:0] tap,",
        "  input  logic [12:0] negate,",
        f"  output logic [{LOOP_ROWS * WIDTH - 1}:0] rows",
        ");",
        "",
    ]
    text += body(heap_a, "rows", LOOP_ROWS, 2)
    text.append("")
    text.append("endmodule")
    write(folder / "axc_predictor_heap_a.sv", text)

    heap_b = loop_heap_b(heights_a)
    text = [
        "// Stage B compression of one pair's prediction sum, written by tests/unit/predictor/heap_gen.py.",
        "module axc_predictor_heap_b (",
        f"  input  logic [{LOOP_ROWS * WIDTH - 1}:0] rows,",
        f"  output logic [{2 * WIDTH - 1}:0] sums",
        ");",
        "",
    ]
    text += body(heap_b, "sums", 2, 2)
    text.append("")
    text.append("endmodule")
    write(folder / "axc_predictor_heap_b.sv", text)

    text = [
        "// First-cycle compression of one pair's older-tap sum, written by tests/unit/predictor/heap_gen.py.",
        "module axc_predictor_tap_heap #(",
        "  parameter int OLDER_TAPS = 3",
        ") (",
        f"  input  logic [OLDER_TAPS*{DIGITS * ROW_BITS}-1:0] partial,",
        f"  input  logic [OLDER_TAPS*{DIGITS}-1:0] negate,",
        f"  output logic [{TAP_ROWS * WIDTH - 1}:0] rows",
        ");",
        "",
    ]
    report = []
    for index, taps in enumerate(TAP_RANGE):
        heap, start = tap_heap(taps)
        keyword = "if" if index == 0 else "end else if"
        text.append(f"  {keyword} (OLDER_TAPS == {taps}) begin : taps_{taps}")
        text += body(heap, "rows", TAP_ROWS, 4)
        report.append(f"taps {taps}: {max(start)} bits high, {heap.full} full and "
                      f"{heap.half} half adders, latest {heap.latest():.1f}")
    text.append("  end")
    text.append("")
    text.append("endmodule")
    write(folder / "axc_predictor_tap_heap.sv", text)

    print(f"stage A: {max(start_a)} bits high, {heap_a.full} full and {heap_a.half} half adders, "
          f"latest {heap_a.latest():.1f}, {sum(heights_a)} register bits")
    print(f"stage B: {heap_b.full} full and {heap_b.half} half adders, latest {heap_b.latest():.1f}")
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
