#!/usr/bin/env python3
"""Copy of a DEF with one net's wiring rewritten under the default rule.

Usage: make_case.py IN.def OUT.def NAME.txt

The net is the one with the most shapes under its non-default rule. Every path of it that is
written under the rule gets TAPER after its layer, as write_def gives default-rule wiring on a
net with a rule; its name goes to NAME.txt.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from ndr_keep import rule_shapes, statements  # noqa: E402

PATH = re.compile(r"^(\s*(?:\+ ROUTED|\+ FIXED|NEW) \S+)( (?!TAPER)\S)")


def main():
    source, target, name_file = sys.argv[1:]
    best, most = None, 0
    for name, words in statements(source):
        rule, count = rule_shapes(name, words)
        if rule is not None and count > most:
            best, most = name, count
    if best is None:
        raise SystemExit("ndr case: no net with wiring under a rule")

    rewritten = 0
    current = None
    section = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
            elif words[:2] == ["END", "NETS"]:
                section = False
            elif section and words[:1] == ["-"]:
                current = words[1]
            if section and current == best:
                line, count = PATH.subn(r"\1 TAPER\2", line)
                rewritten += count
            out.write(line)
    if not rewritten:
        raise SystemExit(f"ndr case: no path of {best} rewritten")
    with open(name_file, "w") as handle:
        handle.write(best + "\n")
    print(f"ndr case: {best}, {most} shapes under its rule, {rewritten} paths rewritten under the default rule")


if __name__ == "__main__":
    main()
