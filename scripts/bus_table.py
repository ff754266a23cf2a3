import sys

BUSES = ["request", "return", "dm", "coefficient", "ring"]
NAMES = {"dm": "``dm_*``"}


def read(path):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) % 2:
            sys.exit(f"bus table: odd line in {path}: {line[:60]}")
        rows.append(dict(zip(fields[::2], fields[1::2])))
    if not rows:
        sys.exit(f"bus table: {path} is empty")
    return rows


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def slack(value):
    if value == "":
        return "none"
    return f"{float(value):+,.1f}".replace("-", "−")


def span(values):
    low, high = [], []
    for value in values:
        first, _, last = value.split("/")
        low.append(float(first))
        high.append(float(last))
    return f"{min(low):.0f} to {max(high):.0f}"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bus_table.py SLOW_TSV FAST_TSV RUN RESULTS")
    slow, fast, run, results = read(sys.argv[1]), read(sys.argv[2]), sys.argv[3], sys.argv[4]
    if {row["corner"] for row in slow} != {"slow"} or {row["corner"] for row in fast} != {"fast"}:
        sys.exit("bus table: the tables are not of the slow and the fast corner")
    hold = {(row["kind"], row["bus"], row["item"]): row["hold"] for row in fast if "hold" in row}
    legs = [row for row in slow if row["kind"] == "leg"]
    for row in legs:
        key = ("leg", row["bus"], row["item"])
        if key not in hold:
            sys.exit(f"bus table: no fast-corner row for {row['bus']} {row['item']}")

    out = [f".. Written by scripts/bus_report.sh from run {run} ({results}); do not edit.\n"]

    # BUSES
    rows = []
    long_buses = [row["bus"] for row in slow if row["kind"] == "bus" and row["bus"] not in BUSES]
    for bus in BUSES + long_buses:
        own = [row for row in legs if row["bus"] == bus]
        whole = [row for row in slow if row["kind"] == "bus" and row["bus"] == bus]
        if not own or not whole:
            sys.exit(f"bus table: no rows for {bus}")
        stations = [row for row in slow if row["kind"] == "station" and row["bus"] == bus]
        medians = ", ".join(row["x"].split("/")[1].split(".")[0] for row in stations)
        pitches = sorted(float(row["pitch"]) for row in own)
        rows.append([
            NAMES.get(bus, bus), own[0]["bits"], span([r["from_x"] for r in own] + [r["to_x"] for r in own]),
            whole[0]["layers"], medians, f"{pitches[0]:.0f} to {pitches[-1]:.0f}",
            slack(whole[0]["setup"]), slack(hold[("bus", bus, "all")]),
        ])
    out.append("Buses\n~~~~~\n")
    out.append(table(["bus", "bits", "x (um)", "routed layers", "registers, median x (um)",
                      "pitch (um)", "setup SS (ps)", "hold FF (ps)"], rows))

    # LEGS
    rows = []
    for row in legs:
        rows.append([
            NAMES.get(row["bus"], row["bus"]), row["item"], row["bits"], row["from_x"], row["to_x"],
            row["layers"], row["repeaters_a_bit"], row["pitch"], row["longest_wire"], row["hold_buffers"],
            slack(row["setup"]), slack(hold[("leg", row["bus"], row["item"])]),
        ])
    out.append("\nLegs\n~~~~\n")
    out.append(table(["bus", "leg", "bits", "from x (um)", "to x (um)", "routed layers", "rep./bit",
                      "pitch (um)", "longest (um)", "hold buf.", "setup SS (ps)", "hold FF (ps)"], rows))

    # CHANNELS
    channels = {}
    for row in slow:
        if row["kind"] == "channel":
            entry = channels.setdefault(row["item"], [row["item"], f"{row['left']} to {row['right']}", "", ""])
            entry[2 if row["bus"] == "request" else 3] = f"{row['inside']} of {row['registers']}"
    out.append("\nPair channels\n~~~~~~~~~~~~~\n")
    out.append(table(["pair", "channel x (um)", "request registers inside", "return registers inside"],
                     list(channels.values())))

    # LONG CONNECTIONS
    rows = []
    for row in sorted((r for r in slow if r["kind"] == "long"), key=lambda r: -float(r["farthest"])):
        rows.append([f"``{row['bus']}``", row["bits"], row["loads"], row["item"], row["farthest"],
                     "yes" if row["held"] == "1" else "no"])
    out.append("\nConnections over a third of the core\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    out.append(table(["source group", "sources", "loads", "load groups", "farthest (um)", "on a bus above"],
                     rows))
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
