#!/usr/bin/env python3
"""Power by group and by unit from sign-off's per-instance power."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree", "registers", "clock gates", "logic", "memories"]
TOLERANCE_MW = 0.1

# Sign-off's figures that hold the same cells as one or more of the groups
SIGNOFF_GROUPS = [
    ("clock_power_mw", ["clock tree", "clock gates"]),
    ("sequential_power_mw", ["registers"]),
    ("combinational_power_mw", ["logic"]),
    ("macro_power_mw", ["memories"]),
    ("power_mw", GROUPS),
]
SIGNOFF_LABELS = {"power_mw": "all groups"}
SIGNOFF_NAMES = {"clock tree": "clock", "clock gates": "clock", "registers": "sequential",
                 "logic": "combinational", "memories": "macro"}

MEMORY = re.compile(r"^RM_IHPSG13_")
GATE = re.compile(r"^sg13g2_s?lgcp_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
UNIT = re.compile(r"^u_\w+$")
CLOCK_LINE = re.compile(r"^(clk|pclk|tck) (\S+) (\S+)$")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_clock_cells(path):
    if not Path(path).is_file():
        fail(f"missing clock cell list {path}")
    cells = {}
    flat = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = CLOCK_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        port, name, cell = match.groups()
        # The list keeps OpenDB's escaped slashes; sign-off's table drops the backslash
        plain = name.replace("\\", "")
        if "\\/" in name:
            flat.add(plain)
        cells[plain] = (port, cell)
    if not cells:
        fail(f"{path}: no clock-tree cell")
    return cells, flat


def read_instances(path):
    if not Path(path).is_file():
        fail(f"missing power table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line, {len(fields)} fields for {len(header)} columns")
            name = fields[index["instance"]]
            try:
                power = [float(fields[index[column]]) * 1e3 for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line, a power is not a number: {fields}")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            if abs(sum(power[:3]) - power[3]) > 1e-6 + 1e-6 * abs(power[3]):
                fail(f"{path}:{number}: {name} total is not internal + switching + leakage")
            rows[name] = (fields[index["cell"]], power)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_report(path):
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: unreadable sign-off figures ({error})")
    needed = [key for key, _ in SIGNOFF_GROUPS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def group_of(name, cell, clock_cells):
    if MEMORY.match(cell):
        return "memories"
    if GATE.match(cell):
        return "clock gates"
    if name in clock_cells:
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def unit_of(name, group, flat, split):
    parts = name.split("/")
    if name in flat or len(parts) == 1 or not UNIT.match(parts[0]):
        return "(clock tree)" if group == "clock tree" else "(top level)"
    if parts[0] in split:
        return f"{parts[0]}/{parts[1]}" if len(parts) > 2 else parts[0]
    return parts[0]


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Power by group and by unit")
    parser.add_argument("loads", nargs="+", metavar="LABEL=INSTANCES_TSV",
                        help="sign-off's power/instances.tsv of one load; its report.json is one folder up")
    parser.add_argument("--clock-cells", required=True, help="list from scripts/list_clock_cells.tcl")
    parser.add_argument("--run", required=True, help="run label for the captions")
    parser.add_argument("--split", default="u_fft,u_output,u_bin_path",
                        help="units shown by their second level")
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()
    split = set(args.split.split(","))

    # Read the clock list and every load
    clock_cells, flat = read_clock_cells(args.clock_cells)
    print(f"{len(clock_cells)} clock-tree cells in {args.clock_cells}, {len(flat)} of them with a slash in a flat name")
    loads = []
    for item in args.loads:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            fail(f"load {item} is not LABEL=PATH")
        rows = read_instances(path)
        report = Path(path).resolve().parent.parent / "report.json"
        figures = read_report(report)
        print(f"{label}: {len(rows)} instances in {path}, sign-off figures from {report}")
        loads.append((label, path, rows, figures))

    # Check that every load is the same layout and holds the clock list
    names = set(loads[0][2])
    for label, path, rows, _ in loads[1:]:
        if set(rows) != names:
            fail(f"{path} lists other instances than {loads[0][1]}")
    for name, (port, cell) in clock_cells.items():
        if name not in names:
            fail(f"clock-tree cell {name} ({port}) is not in {loads[0][1]}")
        if loads[0][2][name][0] != cell:
            fail(f"clock-tree cell {name} is {cell} in the list and {loads[0][2][name][0]} in {loads[0][1]}")

    # Sort every instance into its group and unit
    first = loads[0][2]
    place = {}
    stray_prefixes = set()
    for name, (cell, _) in first.items():
        group = group_of(name, cell, clock_cells)
        unit = unit_of(name, group, flat, split)
        if "/" in name and unit in ("(top level)", "(clock tree)") and name not in flat:
            stray_prefixes.add(name.split("/")[0])
        place[name] = (group, unit)
    if stray_prefixes:
        print(f"note: top-level cells whose names hold a slash: {', '.join(sorted(stray_prefixes))}")

    # Add up groups and units per load
    results = []
    status = 0
    for label, path, rows, figures in loads:
        groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        units = {}
        for name, (cell, power) in rows.items():
            group, unit = place[name]
            counted = not FILL.match(cell)
            groups[group][0] += counted
            for column in range(4):
                groups[group][column + 1] += power[column]
            entry = units.setdefault(unit, {"cells": 0, "flops": 0, **{key: 0.0 for key in GROUPS}})
            entry["cells"] += counted
            entry["flops"] += group == "registers"
            entry[group] += power[3]
        total = sum(values[4] for values in groups.values())
        print(f"{label}: total {total:.3f} mW, sign-off {figures['power_mw']:.3f} mW")
        for key, members in SIGNOFF_GROUPS:
            ours = sum(groups[group][4] for group in members)
            agree = abs(ours - figures[key]) <= TOLERANCE_MW
            name = SIGNOFF_LABELS.get(key, " + ".join(members))
            print(f"  {name:26s} {ours:9.3f} mW, sign-off's {key:24s} {figures[key]:9.3f} mW  "
                  f"{'ok' if agree else 'DISAGREE'}")
            if not agree:
                status = 1
        results.append((label, groups, units, total))
    if status:
        fail("group totals disagree with sign-off's figures")

    # Groups table
    output = [f".. generated by scripts/power_table.py from {args.run}; do not edit", ""]
    header = ["Group", "Cells"] + [f"{label} (mW)" for label, *_ in results] + \
             [f"{label} (%)" for label, *_ in results] + ["Sign-off group"]
    rows = []
    for group in GROUPS:
        row = [group, str(results[0][1][group][0])]
        row += [f"{groups[group][4]:.3f}" for _, groups, _, _ in results]
        row += [f"{100 * groups[group][4] / total:.1f}" for _, groups, _, total in results]
        rows.append(row + [SIGNOFF_NAMES[group]])
    fill = sum(1 for cell, _ in first.values() if FILL.match(cell))
    rows.append(["total", str(len(first) - fill)] + [f"{total:.3f}" for *_, total in results] +
                ["100.0" for _ in results] + ["total"])
    output += list_table(f"Power by group, {args.run} ({fill} fill and decap cells not counted)", [16, 10] + [12] * (2 * len(results)) + [14], header, rows)

    # Internal, switching and leakage of each group
    for label, groups, _, total in results:
        rows = [[group, f"{values[1]:.3f}", f"{values[2]:.3f}", f"{values[3]:.4f}", f"{values[4]:.3f}"]
                for group, values in groups.items()]
        rows.append(["total"] + [f"{sum(values[column] for values in groups.values()):.{4 if column == 3 else 3}f}"
                                 for column in (1, 2, 3, 4)])
        output += list_table(f"Power by group and kind at the {label} load in mW, {args.run}", [20, 16, 16, 16, 16],
                             ["Group", "Internal", "Switching", "Leakage", "Total"], rows)

    # Unit tables
    for label, _, units, total in results:
        order = sorted(units, key=lambda unit: (not unit.startswith("("), unit))
        rows = []
        for unit in order:
            entry = units[unit]
            rows.append([f"``{unit}``" if not unit.startswith("(") else unit, str(entry["cells"]), str(entry["flops"])] +
                        [f"{entry[group]:.3f}" for group in GROUPS] + [f"{sum(entry[group] for group in GROUPS):.3f}"])
        rows.append(["total", str(sum(entry["cells"] for entry in units.values())),
                     str(sum(entry["flops"] for entry in units.values()))] +
                    [f"{sum(entry[group] for entry in units.values()):.3f}" for group in GROUPS] + [f"{total:.3f}"])
        header = ["Unit", "Cells", "Registers"] + [f"{group.capitalize()} (mW)" for group in GROUPS] + ["Total (mW)"]
        output += list_table(f"Power by unit at the {label} load, {args.run} (fill and decap cells not counted)", [24, 8, 9, 10, 10, 10, 10, 10, 10],
                             header, rows)

    text = "\n".join(output)
    print(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
