import argparse
import collections
import csv
import statistics
import sys

CLASSES = [
    ("scan_step", "Scan step, QN to the next flop's SI"),
    ("register_to_register", "Register to register, no logic"),
    ("logic", "Register to register through logic"),
    ("input_port", "Input port to register"),
    ("macro_input", "Register to SRAM input"),
    ("macro_output", "SRAM output to register"),
    ("output_port", "Register to output port"),
    ("unresolved", "No timed path found"),
]


def fail(message):
    print(f"FAIL hold-cells: {message}")
    sys.exit(1)


def read_trace(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "class" not in rows[0]:
        fail(f"{path} holds no trace")
    return {row["cell"]: row for row in rows}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+", help="MODE_CORNER=FILE for each traced session")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True)
    parser.add_argument("--cells", help="write the binding row of every cell to this file")
    arguments = parser.parse_args()

    sessions = {}
    for item in arguments.traces:
        name, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not MODE_CORNER=FILE")
        sessions[name] = read_trace(path)
    names = set(next(iter(sessions.values())))
    for session, rows in sessions.items():
        if set(rows) != names:
            fail(f"session {session} traced other cells than the first")

    # Binding session: the least hold slack among the sessions that time the cell's path
    binding = {}
    for cell in sorted(names):
        best = None
        for session, rows in sessions.items():
            slack = number(rows[cell]["slack_ps"])
            if slack is None:
                continue
            if best is None or slack < best[0]:
                best = (slack, session, rows[cell])
        if best is None:
            best = (None, "-", next(iter(sessions.values()))[cell])
        binding[cell] = best

    known = {name for name, _ in CLASSES}
    table = collections.defaultdict(list)
    for cell, (slack, session, row) in binding.items():
        kind = row["class"] if row["class"] in known else "unresolved"
        table[kind].append((cell, slack, session, row))

    total = len(binding)
    area = sum(float(row["area_um2"]) for _, _, row in binding.values())
    masters = collections.Counter(row["master"] for _, _, row in binding.values())
    places = collections.Counter(session for _, session, _ in binding.values())

    print("Hold cells by class (binding session: least hold slack of the path through the cell)")
    print()
    header = ("Class", "Cells", "Area um2", "Endpoints", "Same leaf", "Arrival difference ps (median, min, max)",
              "Hold time ps (median)", "Final slack ps (median)")
    lines = []
    for kind, label in CLASSES:
        members = table.get(kind, [])
        if not members:
            continue
        endpoints = {row["endpoint"]: row for _, _, _, row in members}
        differences = [number(row["skew_ps"]) for row in endpoints.values() if number(row["skew_ps"]) is not None]
        holds = [number(row["hold_ps"]) for row in endpoints.values() if number(row["hold_ps"]) is not None]
        slacks = [slack for _, slack, _, _ in members if slack is not None]
        same = sum(row["same_leaf"] == "1" for _, _, _, row in members)
        lines.append((
            label, str(len(members)), f"{sum(float(row['area_um2']) for _, _, _, row in members):.1f}",
            str(len(endpoints)), str(same),
            f"{statistics.median(differences):.1f}, {min(differences):.1f}, {max(differences):.1f}" if differences else "-",
            f"{statistics.median(holds):.1f}" if holds else "-",
            f"{statistics.median(slacks):.1f}" if slacks else "-"))
    lines.append(("Total", str(total), f"{area:.1f}", "", "", "", "", ""))
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)
    print()
    print("cells by master: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print("cells by binding session: " + ", ".join(f"{session} {count}" for session, count in places.most_common()))

    if arguments.cells:
        with open(arguments.cells, "w", newline="") as target:
            writer = csv.writer(target, delimiter="\t")
            writer.writerow(["cell", "session", "slack_ps", "class", "master", "area_um2", "startpoint", "endpoint",
                             "launch_ps", "capture_ps", "skew_ps", "hold_ps", "same_leaf", "launch_leaf",
                             "capture_leaf"])
            for cell, (slack, session, row) in sorted(binding.items()):
                writer.writerow([cell, session, row["slack_ps"], row["class"], row["master"], row["area_um2"],
                                 row["startpoint"], row["endpoint"], row["launch_ps"], row["capture_ps"],
                                 row["skew_ps"], row["hold_ps"], row["same_leaf"], row["launch_leaf"],
                                 row["capture_leaf"]])

    verdict = f"{total} hold cells (limit {arguments.max_cells}), {area:.1f} um2 (limit {arguments.max_area:g})"
    if total > arguments.max_cells or area > arguments.max_area:
        fail(verdict)
    print(f"PASS hold-cells: {verdict}")


if __name__ == "__main__":
    main()
