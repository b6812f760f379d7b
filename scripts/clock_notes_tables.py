#!/usr/bin/env python3
"""Write the two tables of the clock notes from the clock arrival script's output.

    scripts/clock_notes_tables.py FOLDER [MODE]

FOLDER is build/scripts/clock_arrival of a run (make clock-arrival). The script reads
MODE_SS and MODE_FF (MODE defaults to func), each with clock_arrival.tsv and
partition_clock_pins.tsv, and prints the reStructuredText of the sections Arrival target
and Partition clock pins to standard output. It stops with an error on a missing file,
column, group or copy, and on a line that it can't read.
"""

import csv
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
ARRIVAL_COLUMNS = ("mode", "corner", "group", "clock", "registers", "insertion_min_ps",
                   "insertion_mean_ps", "insertion_max_ps", "skew_ps", "worst_from_target_ps",
                   "target_ps", "limit_ps", "verdict")
PIN_COLUMNS = ("mode", "corner", "copy", "pin_arrival_ps", "insertion_ps", "pin_target_ps",
               "offset_ps", "limit_ps", "verdict", "bound_ps", "bound_verdict")
TOP_GROUPS = (("top spine", "moab_pbuf spine", "clk"),
              ("top port registers", "moab_pbuf ports", "clk"),
              ("register port", "moab_pbuf ports", "reg_clk"))
COPIES = tuple(f"u_part_{n}" for n in range(8))


def fail(message):
    sys.exit(f"clock_notes_tables: {message}")


def read(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or tuple(rows[0]) != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            fail(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
        entry = dict(zip(columns, row))
        for key in columns:
            if key.endswith("_ps") or key == "registers":
                try:
                    float(entry[key])
                except ValueError:
                    fail(f"{path}:{number}: {key} is not a number: {entry[key]!r}")
        table.append(entry)
    return table


def one(table, path, **match):
    found = [row for row in table if all(row[key] == value for key, value in match.items())]
    if len(found) != 1:
        fail(f"{path}: {len(found)} rows for {match}, one expected")
    return found[0]


def ps(value):
    return f"{float(value):.1f}"


def signed(value):
    return f"{float(value):+.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: clock_notes_tables.py FOLDER [MODE]")
    folder, mode = Path(sys.argv[1]), sys.argv[2] if len(sys.argv) == 3 else "func"
    arrival, pins = {}, {}
    for corner in CORNERS:
        base = folder / f"{mode}_{corner}"
        arrival[corner] = (base / "clock_arrival.tsv", read(base / "clock_arrival.tsv", ARRIVAL_COLUMNS))
        pins[corner] = (base / "partition_clock_pins.tsv",
                        read(base / "partition_clock_pins.tsv", PIN_COLUMNS))

    rows = []
    for corner in CORNERS:
        path, table = arrival[corner]
        for label, group, clock in TOP_GROUPS:
            row = one(table, path, mode=mode, corner=corner, group=group, clock=clock)
            rows.append([label, f"``{clock}``", corner, ps(row["target_ps"]),
                         f"{int(row['registers']):,}", ps(row["insertion_min_ps"]),
                         ps(row["insertion_max_ps"]), ps(row["worst_from_target_ps"])])
    print(list_table(["Registers", "Clock", "Corner", "Target L (ps)", "Count", "Earliest (ps)",
                      "Latest (ps)", "Worst from L (ps)"], rows))
    print()

    rows = []
    for copy in COPIES:
        cells = [f"``{copy}``"]
        for corner in CORNERS:
            pin = one(pins[corner][1], pins[corner][0], mode=mode, corner=corner, copy=copy)
            flops = one(arrival[corner][1], arrival[corner][0], mode=mode, corner=corner, group=copy,
                        clock="clk")
            cells += [ps(pin["pin_arrival_ps"]), signed(pin["offset_ps"]),
                      ps(flops["worst_from_target_ps"])]
        rows.append(cells)
    print(list_table(["Copy", "Pin at SS (ps)", "From its target (ps)", "Flops at SS, worst from L (ps)",
                      "Pin at FF (ps)", "From its target (ps)", "Flops at FF, worst from L (ps)"], rows))


if __name__ == "__main__":
    main()
