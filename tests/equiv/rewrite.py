#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

TERM_LIMIT = 100000

# Polynomial of each cell output in the cell inputs, as {monomial: coefficient}
CELLS = {
    "$_BUF_": {"Y": {("A",): 1}},
    "$_NOT_": {"Y": {(): 1, ("A",): -1}},
    "$_AND_": {"Y": {("A", "B"): 1}},
    "$_NAND_": {"Y": {(): 1, ("A", "B"): -1}},
    "$_OR_": {"Y": {("A",): 1, ("B",): 1, ("A", "B"): -1}},
    "$_NOR_": {"Y": {(): 1, ("A",): -1, ("B",): -1, ("A", "B"): 1}},
    "$_XOR_": {"Y": {("A",): 1, ("B",): 1, ("A", "B"): -2}},
    "$_XNOR_": {"Y": {(): 1, ("A",): -1, ("B",): -1, ("A", "B"): 2}},
    "$_ANDNOT_": {"Y": {("A",): 1, ("A", "B"): -1}},
    "$_ORNOT_": {"Y": {(): 1, ("A",): 1, ("B",): -1, ("A", "B"): 1}},
    "$_MUX_": {"Y": {("A",): 1, ("A", "S"): -1, ("B", "S"): 1}},
    "$fa": {
        "Y": {("A",): 1, ("B",): 1, ("C",): 1,
              ("A", "B"): -2, ("A", "C"): -2, ("B", "C"): -2, ("A", "B", "C"): 4},
        "X": {("A", "B"): 1, ("A", "C"): 1, ("B", "C"): 1, ("A", "B", "C"): -2},
    },
}


class Failure(Exception):
    pass


def signal(bits):
    if len(bits) != 1:
        raise Failure(f"cell pin of width {len(bits)}")
    bit = bits[0]
    if bit in ("0", "1"):
        return int(bit)
    if isinstance(bit, str):
        raise Failure(f"cell pin tied to '{bit}'")
    return bit


class Netlist:
    """One flattened module of single-bit cells, as written by Yosys write_json."""

    def __init__(self, path, module):
        with open(path) as file:
            modules = json.load(file)["modules"]
        if module not in modules:
            raise Failure(f"{path}: no module {module}")
        body = modules[module]

        self.inputs = {}
        self.outputs = []
        self.output_names = []
        for name, port in body["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.inputs[bit] = f"{name}[{index}]"
                elif port["direction"] == "output":
                    self.outputs.append((index, signal([bit])))
                    self.output_names.append(f"{name}[{index}]")
                else:
                    raise Failure(f"{path}: port {name} is {port['direction']}")

        # CELLS AND DRIVERS
        self.cells = []
        self.driver = {}
        for name, cell in body["cells"].items():
            kind = cell["type"]
            if kind not in CELLS:
                raise Failure(f"{path}: cell {name} of type {kind} has no polynomial")
            pins = {}
            results = {}
            for pin, bits in cell["connections"].items():
                if pin in CELLS[kind]:
                    results[pin] = signal(bits)
                else:
                    pins[pin] = signal(bits)
            for net in results.values():
                if net in (0, 1) or net in self.driver or net in self.inputs:
                    raise Failure(f"{path}: net {net} has more than one driver")
                self.driver[net] = len(self.cells)
            self.cells.append((name, kind, pins, results))

        self.order = self.topological(path)

    def topological(self, path):
        order = []
        state = {}
        for _, root in self.outputs:
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if net in (0, 1) or net in self.inputs:
                    continue
                if net not in self.driver:
                    raise Failure(f"{path}: net {net} has no driver")
                cell = self.driver[net]
                if done:
                    state[cell] = "done"
                    order.append(cell)
                    continue
                if state.get(cell) == "done":
                    continue
                if state.get(cell) == "open":
                    raise Failure(f"{path}: combinational loop through net {net}")
                state[cell] = "open"
                stack.append((net, True))
                stack.extend((pin, False) for pin in self.cells[cell][2].values())
        return order

    def evaluate(self, assignment, width):
        value = {0: 0, 1: 1}
        for net, name in self.inputs.items():
            value[net] = assignment.get(name, 0)
        for cell in self.order:
            _, kind, pins, results = self.cells[cell]
            for pin, net in results.items():
                value[net] = sum(coefficient * all(value[pins[input]] for input in monomial)
                                 for monomial, coefficient in CELLS[kind][pin].items())
        return sum(value[bit] << (index % width) for index, bit in self.outputs) % (1 << width)


class Polynomial:
    """Multilinear polynomial modulo 2^width, with an index of the monomials of each variable."""

    def __init__(self, width):
        self.modulus = 1 << width
        self.terms = {}
        self.uses = defaultdict(set)
        self.peak = 0

    def add(self, monomial, coefficient):
        coefficient = (self.terms.get(monomial, 0) + coefficient) % self.modulus
        if coefficient:
            if monomial not in self.terms:
                for variable in monomial:
                    self.uses[variable].add(monomial)
            self.terms[monomial] = coefficient
        elif monomial in self.terms:
            del self.terms[monomial]
            for variable in monomial:
                self.uses[variable].discard(monomial)

    def substitute(self, variable, replacement):
        for monomial in list(self.uses.pop(variable, ())):
            coefficient = self.terms.pop(monomial)
            rest = monomial - {variable}
            for other in rest:
                self.uses[other].discard(monomial)
            for part, factor in replacement.items():
                self.add(rest | part, coefficient * factor)
        self.peak = max(self.peak, len(self.terms))
        if len(self.terms) > TERM_LIMIT:
            raise Failure(f"more than {TERM_LIMIT} terms after substituting net {variable}")


def row_sum(netlist, width):
    """Rewrite the sum of the output words, modulo 2^width, down to the input bits."""
    polynomial = Polynomial(width)
    for index, bit in netlist.outputs:
        weight = 1 << (index % width)
        if bit in (0, 1):
            polynomial.add(frozenset(), weight * bit)
        else:
            polynomial.add(frozenset([bit]), weight)

    # Both outputs of a full adder are replaced in one step, so that the
    # carry and sum terms cancel before any other cell is touched.
    for cell in reversed(netlist.order):
        _, kind, pins, results = netlist.cells[cell]
        for pin, net in results.items():
            replacement = defaultdict(int)
            for monomial, coefficient in CELLS[kind][pin].items():
                if any(pins[input] == 0 for input in monomial):
                    continue
                part = frozenset(pins[input] for input in monomial if pins[input] != 1)
                replacement[part] += coefficient
            polynomial.substitute(net, replacement)

    result = {}
    for monomial, coefficient in polynomial.terms.items():
        if any(variable not in netlist.inputs for variable in monomial):
            raise Failure("an internal net is left after rewriting")
        result[frozenset(netlist.inputs[variable] for variable in monomial)] = coefficient
    return result, polynomial.peak


def describe(polynomial):
    degree = max((len(monomial) for monomial in polynomial), default=0)
    return f"{len(polynomial)} terms of degree {degree}"


def main():
    parser = argparse.ArgumentParser(description="Compare the row sums of two netlists by algebraic rewriting.")
    parser.add_argument("gold", help="Yosys JSON netlist")
    parser.add_argument("gate", help="Yosys JSON netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--width", type=int, default=22, help="word width of the output rows")
    arguments = parser.parse_args()

    try:
        gold = Netlist(arguments.gold, arguments.module)
        gate = Netlist(arguments.gate, arguments.module)
        if sorted(gold.inputs.values()) != sorted(gate.inputs.values()):
            raise Failure("the two netlists have different input ports")
        if not gold.outputs or gold.output_names != gate.output_names:
            raise Failure("the two netlists have different or no output ports")
        gold_sum, gold_peak = row_sum(gold, arguments.width)
        gate_sum, gate_peak = row_sum(gate, arguments.width)
    except Failure as failure:
        print(f"ERROR, {failure}")
        return 2
    print(f"gold: {describe(gold_sum)}, at most {gold_peak} terms on the way", file=sys.stderr)
    print(f"gate: {describe(gate_sum)}, at most {gate_peak} terms on the way", file=sys.stderr)

    modulus = 1 << arguments.width
    difference = dict(gold_sum)
    for monomial, coefficient in gate_sum.items():
        difference[monomial] = (difference.get(monomial, 0) - coefficient) % modulus
    difference = {monomial: coefficient for monomial, coefficient in difference.items() if coefficient}
    if not difference:
        print(f"PROVED, both sums are the same polynomial of {describe(gold_sum)}")
        return 0

    # COUNTEREXAMPLE
    # With exactly the variables of a lowest-degree monomial of the difference
    # set, every other monomial is zero, so the sums must differ there. Both
    # netlists are simulated on it as a check of the rewriting itself.
    monomial = min(difference, key=lambda term: (len(term), sorted(term)))
    assignment = {name: 1 for name in monomial}
    gold_value = gold.evaluate(assignment, arguments.width)
    gate_value = gate.evaluate(assignment, arguments.width)
    inputs = f"only {' '.join(sorted(monomial))} set" if monomial else "all inputs 0"
    if gold_value == gate_value:
        print(f"ERROR, the polynomials differ but simulation agrees with {inputs}")
        return 2
    print(f"DISPROVED, sums {gold_value} and {gate_value} with {inputs}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
