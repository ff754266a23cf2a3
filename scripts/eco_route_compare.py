#!/usr/bin/env python3
import itertools
import re
import sys

STATEMENT = re.compile(r"^\s+- (\S+)")


def chunks(path):
    """Yield (name, text) for each net statement of NETS and SPECIALNETS, (None, line) otherwise."""
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            head = line.split(" ", 1)[0].strip()
            if head in ("NETS", "SPECIALNETS"):
                section = head
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
            match = STATEMENT.match(line) if section else None
            if not match:
                yield None, line
                continue
            text = [line]
            while not text[-1].rstrip().endswith(";"):
                more = next(lines, None)
                if more is None:
                    raise SystemExit(f"eco route compare: FAIL {path} ends inside net {match.group(1)}")
                text.append(more)
            yield match.group(1), "".join(text)


def split_routing(text):
    """Connections and attributes, and the routing from '+ ROUTED' on, with blanks normalised."""
    words = text.split()
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return " ".join(words[:index]), " ".join(words[index:])
    # A net without routing ends its statement on its attributes.
    if words and words[-1] == ";":
        words = words[:-1]
    elif words and words[-1].endswith(";"):
        words = words[:-1] + [words[-1][:-1]]
    return " ".join(words), ""


def main():
    if len(sys.argv) not in (4, 5, 6):
        raise SystemExit("usage: eco_route_compare.py NETS INPUT.def OUTPUT.def [SCRATCH.def [KEPT.txt]]")
    with open(sys.argv[1]) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if not listed:
        raise SystemExit("eco route compare: FAIL no net listed")

    # A kept net's wire is its input routing with the branch net's routing as further paths.
    kept = {}
    if len(sys.argv) == 6:
        with open(sys.argv[5]) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 7 or fields[0] not in listed:
                    raise SystemExit(f"eco route compare: FAIL unread line of {sys.argv[5]}: {line.strip()}")
                kept[fields[0]] = fields[1]

    scratch = {}
    if len(sys.argv) >= 5:
        branches = {}
        for name, text in chunks(sys.argv[4]):
            if name in listed:
                scratch[name] = split_routing(text)[1]
            if name in kept.values():
                branches[name] = split_routing(text)[1].split()
        old = {name: split_routing(text)[1].split() for name, text in chunks(sys.argv[2]) if name in kept}
        for name, branch in kept.items():
            if branch not in branches or branches[branch][:2] != ["+", "ROUTED"]:
                raise SystemExit(f"eco route compare: FAIL branch {branch} of {name} has no routing in the scratch DEF")
            if name not in old or old[name][:2] != ["+", "ROUTED"] or old[name][-1] != ";":
                raise SystemExit(f"eco route compare: FAIL kept net {name} has no routing in the input DEF")
            scratch[name] = " ".join(old[name][:-1] + ["NEW"] + branches[branch][2:])

    differences = []
    equal = 0
    seen = set()
    # Every line outside the listed nets' routing must be equal, in the same order.
    pairs = itertools.zip_longest(chunks(sys.argv[2]), chunks(sys.argv[3]), fillvalue=(None, None))
    for (name_in, text_in), (name_out, text_out) in pairs:
        if text_in is None or text_out is None:
            differences.append(f"the {'input' if text_in is None else 'output'} ends first")
            break
        if name_in != name_out:
            differences.append(f"order differs: {name_in or text_in.strip()} against {name_out or text_out.strip()}")
            break
        if name_in in listed:
            seen.add(name_in)
            head_in, _ = split_routing(text_in)
            head_out, routing_out = split_routing(text_out)
            if head_in != head_out:
                differences.append(f"listed net {name_in}: connections or attributes differ")
            if not routing_out:
                differences.append(f"listed net {name_in} has no routing in the output")
            if scratch and scratch.get(name_in) != routing_out:
                differences.append(f"listed net {name_in}: routing differs from the scratch session's")
            continue
        if text_in != text_out:
            what = f"net {name_in}" if name_in else f"line '{text_in.strip()[:80]}'"
            differences.append(f"{what} differs")
        else:
            equal += 1
    missing = listed - seen
    if missing:
        differences.append(f"listed nets not found: {' '.join(sorted(missing))}")
    if scratch.keys() != listed and len(sys.argv) >= 5:
        differences.append(f"listed nets not in the scratch DEF: {' '.join(sorted(listed - scratch.keys()))}")

    for line in differences[:20]:
        print(f"eco route compare: {line}")
    if differences:
        print(f"eco route compare: FAIL {len(differences)} differences")
        sys.exit(1)
    print(f"eco route compare: {equal} lines and net statements equal, {len(seen)} listed nets"
          f"{' with the scratch routing' if scratch else ''}")
    print("eco route compare: PASS")


if __name__ == "__main__":
    main()
