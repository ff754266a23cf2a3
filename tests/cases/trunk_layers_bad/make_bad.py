import re
import sys

# Bad copies of a routed DEF for the trunk layer check. Each copy changes one trunk net.
source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
statement = re.compile(r"\n    - (clock_trunk_\S+) .*?;\n", re.S)
segment = re.compile(r"(\+ ROUTED|NEW) M6 \( (\d+) (\d+) \) \( (\d+) \* \)")
rules_end = text.index("END NONDEFAULTRULES")


def write(name, content, note):
    with open(f"{folder}/{name}.def", "w") as handle:
        handle.write(content)
    print(f"trunk_layers_bad: {name}: {note}")


# The trunk's longest run on M6, with its net.
best = None
for match in statement.finditer(text, nets_start, nets_end):
    for run in segment.finditer(match.group(0)):
        length = abs(int(run.group(4)) - int(run.group(2)))
        if best is None or length > best[0]:
            best = (length, match, run)
if best is None:
    sys.exit("trunk_layers_bad: FAIL no M6 run of a trunk net in " + source)
length, match, run = best
net = match.group(1)
start = match.start() + run.start()
end = match.start() + run.end()

# MOVED TO M4
moved = text[:start] + run.group(0).replace(" M6 ", " M4 ", 1) + text[end:]
write("moved_to_m4", moved, f"{net}, its run of {length / 1000:.2f} um on M6 moved to M4")

# 64 NM ON M6
# The net gets a rule of its own, the trunk rule with M6 at 64 nm, so its ruled runs on M6 are that wide.
rule = re.search(r"\n    - clock_trunk\n.*?;\n", text[:rules_end], re.S)
if rule is None:
    sys.exit("trunk_layers_bad: FAIL no rule clock_trunk in " + source)
wide_rule = rule.group(0).replace("- clock_trunk\n", "- clock_trunk_wide\n")
wide_rule, count = re.subn(r"LAYER M6 WIDTH \d+", "LAYER M6 WIDTH 64", wide_rule)
if count != 1:
    sys.exit("trunk_layers_bad: FAIL the rule clock_trunk has no width on M6")
count_line = re.search(r"NONDEFAULTRULES (\d+) ;", text)
wide = (text[:count_line.start()] + f"NONDEFAULTRULES {int(count_line.group(1)) + 1} ;"
        + text[count_line.end():rule.end()] + wide_rule.lstrip("\n") + text[rule.end():])
shift = len(wide) - len(text)
statement_start = match.start() + shift
statement_end = match.end() + shift
body = wide[statement_start:statement_end]
body, count = re.subn(r"\+ NONDEFAULTRULE clock_trunk\b", "+ NONDEFAULTRULE clock_trunk_wide", body)
if count != 1:
    sys.exit(f"trunk_layers_bad: FAIL {net} carries no NONDEFAULTRULE clock_trunk")
wide = wide[:statement_start] + body + wide[statement_end:]
write("wide_m6", wide, f"{net} under a rule of 64 nm on M6")

# PATCHES 27 NM LONG
# One beside the run's end that bends it (16 nm off its centre line), one standing 0.2 um beyond it.
x1, x2, y = int(run.group(2)), int(run.group(4)), int(run.group(3))
sign = 1 if x2 >= x1 else -1
for name, offsets, note in (
        ("bent_patch", (16, 0, 43, 32), "a patch bending the end"),
        ("stray_patch", (200, -16, 227, 16), "a patch 0.2 um beyond the end")):
    dx1, dy1, dx2, dy2 = offsets
    left, right = sorted((sign * dx1, sign * dx2))
    patch = f" NEW M6 ( {x2} {y} ) RECT ( {left} {dy1} {right} {dy2} )"
    write(name, text[:end] + patch + text[end:], f"{net}, {note} of its run on M6")
