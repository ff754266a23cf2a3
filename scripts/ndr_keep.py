#!/usr/bin/env python3
"""Wiring under non-default rules, before and after an ECO, from the two DEFs.

Usage: ndr_keep.py BEFORE.def AFTER.def

For every net of BEFORE with a non-default rule it counts the wire segments, vias and patches on
paths written under the rule (paths without TAPER or TAPERRULE) in both DEFs. It fails when such a
net is missing from AFTER, has lost or changed its rule there, or has fewer of them there, and when
BEFORE has no net with a rule or no wiring under one.
"""

import sys

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    print(f"ndr keep: FAIL {message}")
    sys.exit(1)


def statements(path):
    """Yield (name, words) for each net statement of the NETS section."""
    section = False
    found = False
    words = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                head = line.split(None, 1)[0] if line.strip() else ""
                if not section:
                    if head == "NETS":
                        section = found = True
                    continue
                if head == "END" and line.split()[1:2] == ["NETS"]:
                    if words:
                        fail(f"{path} line {number}: the nets end inside a statement")
                    section = False
                    continue
                if not words and head != "-":
                    fail(f"{path} line {number}: unparsed line in the nets: {line.strip()[:80]}")
                words.extend(line.split())
                if words[-1] == ";" or words[-1].endswith(";"):
                    yield words[1], words
                    words = []
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot read {path}: not a text file")
    if not found:
        fail(f"no NETS section in {path}")
    if section:
        fail(f"{path} ends inside its NETS section")


def rule_shapes(name, words):
    """The net's rule (None without one) and its shapes on paths written under the rule."""
    rule = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
    start = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ROUTING:
            start = index + 2
            break
    if rule is None or start is None:
        return rule, 0
    count = 0
    index = start
    on_rule = True
    new_path = True
    last_point = False
    while index < len(words):
        word = words[index]
        if word in (";", "+"):
            break
        if new_path or word == "NEW":
            if word == "NEW":
                index += 1
            index += 1  # layer
            on_rule = True
            if words[index] == "TAPER":
                on_rule = False
                index += 1
            elif words[index] == "TAPERRULE":
                on_rule = False
                index += 2
            if words[index] == "STYLE":
                index += 2
            new_path = False
            last_point = False
            continue
        if word == "(":
            close = words.index(")", index)
            if close - index not in (3, 4):
                fail(f"net {name}: unparsed point at word {index}")
            if last_point and on_rule:
                count += 1
            last_point = True
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"net {name}: unparsed patch at word {index}")
            count += on_rule
            index += 7
        elif word == "MASK":
            index += 2
        elif word == "VIRTUAL":
            fail(f"net {name}: VIRTUAL in the routing is not handled")
        else:
            count += on_rule
            last_point = True
            index += 1
    return rule, count


def table(path):
    nets = {}
    for name, words in statements(path):
        rule, count = rule_shapes(name, words)
        nets[name] = (rule, count)
    return nets


def main():
    if len(sys.argv) != 3:
        print("usage: ndr_keep.py BEFORE.def AFTER.def")
        return 2
    before_path, after_path = sys.argv[1:]
    before = table(before_path)
    after = table(after_path)
    ruled = {name: item for name, item in before.items() if item[0] is not None}
    if not ruled:
        fail(f"no net with a non-default rule in {before_path}")

    losses = []
    for name, (rule, count) in sorted(ruled.items()):
        if name not in after:
            losses.append(f"{name} ({rule}) is not in {after_path}")
            continue
        after_rule, after_count = after[name]
        if after_rule != rule:
            losses.append(f"{name} has rule {after_rule or 'none'} after, {rule} before")
        elif after_count < count:
            losses.append(f"{name} ({rule}) has {after_count} shapes under its rule after, {count} before")
        print(f"ndr keep: {name} {rule} {count} {after_count}")
    gained = sorted(name for name, item in after.items() if item[0] is not None and name not in ruled)
    for name in gained:
        print(f"ndr keep: {name} has rule {after[name][0]} only after ({after[name][1]} shapes under it)")

    total_before = sum(count for _, count in ruled.values())
    total_after = sum(after[name][1] for name in ruled if name in after)
    print(f"ndr keep: {len(ruled)} nets with a rule, {total_before} shapes under their rules before, "
          f"{total_after} after; {len(gained)} nets with a rule only after")
    for line in losses[:40]:
        print(f"ndr keep: lost: {line}")
    if not total_before:
        fail(f"no wiring under a non-default rule in {before_path}, so nothing can be compared")
    if losses:
        fail(f"{len(losses)} of {len(ruled)} nets lost wiring under their rule")
    print("ndr keep: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
