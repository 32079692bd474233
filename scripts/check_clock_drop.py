#!/usr/bin/env python3
"""Supply drop at the clock-tree cells"""

import csv
import sys
from pathlib import Path

NOMINAL = {"VDD": 1.2, "VSS": 0.0}


def fail(message):
    print(f"FAIL {message}")
    print("CLOCK DROP FAIL")
    sys.exit(1)


def read_voltages(path):
    """Worst voltage of each instance on one net, from the drop map's pin rows"""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    header = [field.strip().lower() for field in rows[0]]
    try:
        instance_column = next(i for i, field in enumerate(header) if field.startswith("instance"))
        voltage_column = next(i for i, field in enumerate(header) if field.startswith("voltage"))
    except StopIteration:
        fail(f"{path}: no instance or voltage column in the header {rows[0]}")
    voltages = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(header):
            fail(f"{path} line {number}: cannot read {row}")
        # Escaped brackets stand in the map as the database writes them; the lookup drops the escapes
        name = row[instance_column].strip().replace("\\", "")
        if not name:
            continue
        try:
            value = float(row[voltage_column])
        except ValueError:
            fail(f"{path} line {number}: cannot read the voltage {row[voltage_column]!r}")
        voltages.setdefault(name, []).append(value)
    if not voltages:
        fail(f"{path} holds no instance")
    return voltages


def main():
    if len(sys.argv) != 5:
        fail("usage: check_clock_drop.py CLOCK_CELLS IR_FOLDER SCALE LIMIT_MV")
    cells_file, ir_folder, scale, limit = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])

    # Clock-tree cells, as the flow's netlist names them
    if not cells_file.is_file():
        fail(f"missing {cells_file}")
    cells = []
    for number, line in enumerate(cells_file.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{cells_file} line {number}: cannot read {line!r}")
        cells.append(fields)
    if not cells:
        fail(f"{cells_file} lists no cell")
    print(f"{len(cells)} clock-tree cells, drop scaled by {scale} and held to {limit} mV per rail")

    # Drop of each rail at each cell, scaled from the virus power to the judged power
    drops = {}
    for net, nominal in NOMINAL.items():
        voltages = read_voltages(ir_folder / f"{net}.voltage.csv")
        for clock, name, master in cells:
            lookup = name.replace("\\", "")
            if lookup not in voltages:
                fail(f"{net}: no voltage for clock-tree cell {name}")
            worst = max(abs(value - nominal) for value in voltages[lookup])
            drops.setdefault(name, {"clock": clock, "master": master})[net] = 1000 * scale * worst

    # Report the worst cells and judge each rail
    ranked = sorted(drops.items(), key=lambda item: -max(item[1]["VDD"], item[1]["VSS"]))
    print(f"{'cell':50s} {'clock':5s} {'master':15s} {'VDD mV':>7s} {'VSS mV':>7s} {'sum mV':>7s}")
    for name, drop in ranked[:10]:
        print(f"{name:50s} {drop['clock']:5s} {drop['master']:15s} {drop['VDD']:7.2f} {drop['VSS']:7.2f}"
              f" {drop['VDD'] + drop['VSS']:7.2f}")
    over = [name for name, drop in ranked if max(drop["VDD"], drop["VSS"]) > limit]
    worst_sum = max(drop["VDD"] + drop["VSS"] for drop in drops.values())
    print(f"worst per rail {max(max(d['VDD'], d['VSS']) for d in drops.values()):.2f} mV, "
          f"worst VDD plus VSS {worst_sum:.2f} mV")
    if over:
        print(f"FAIL {len(over)} clock-tree cells over {limit} mV on a rail: {' '.join(over[:5])}")
        print("CLOCK DROP FAIL")
        return 1
    print("CLOCK DROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
