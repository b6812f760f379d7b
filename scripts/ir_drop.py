#!/usr/bin/env python3
import argparse
import csv
import gzip
import math
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PEAK_FACTOR = 1.25
COPIES = [f"u_part_{number}" for number in range(8)]

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not a finite number")
    return value


def rows(path, columns):
    """The rows of a solver CSV file, each checked against the columns of its header."""
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            raise CannotRun(f"{path}: header {header} is not {columns}")
        found = []
        for row in reader:
            if len(row) != len(columns):
                raise CannotRun(f"{path}:{reader.line_num}: {len(row)} fields, not {len(columns)}")
            found.append((f"{path}:{reader.line_num}", row))
    if not found:
        raise CannotRun(f"{path} has no rows")
    return found


def pin_drops(path, supply, ground):
    """(instance, x, y, drop in volts) of every pin in a voltage file. The solver escapes brackets in names."""
    found = []
    for where, row in rows(path, VOLTAGE_COLUMNS):
        volts = number(row[5], where)
        found.append((row[0].replace("\\", ""), number(row[3], where), number(row[4], where),
                      volts if ground else supply - volts))
    return found


def drops(path, supply, ground):
    """{instance: worst drop in volts} from a voltage file."""
    worst = {}
    for name, _, _, drop in pin_drops(path, supply, ground):
        worst[name] = max(drop, worst.get(name, -math.inf))
    return worst


def largest_current(path):
    return max(abs(number(row[6], where)) for where, row in rows(path, CURRENT_COLUMNS))


def supply_volts(liberty):
    if not liberty.is_file():
        raise CannotRun(f"cannot read {liberty}")
    opener = gzip.open if liberty.suffix == ".gz" else open
    with opener(liberty, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([0-9.]+)", line)
            if match:
                return float(match[1])
    raise CannotRun(f"{liberty} states no nom_voltage")


def main():
    parser = argparse.ArgumentParser(description="IR drop of each partition placement and rail at 1.25 times peak.")
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder of its sign-off run")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's ir folder")
    parser.add_argument("--liberty", type=Path, required=True, help="a cell library of the corner that ir ran at")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--figures", type=Path, help="TSV file for the summary")
    arguments = parser.parse_args()

    # METHOD
    # Both sign-off runs are static and at the workload's power, which is the peak load. A static grid is
    # linear in its currents, so every drop at 1.25 times peak is 1.25 times the drop read here. The top's
    # run sees each copy as a load on the top's M7 straps, and its solver gives one voltage for each copy
    # and rail, at the copy's pins. The partition's own run is fed at the M7 crossings at the ideal supply
    # and gives the drop from there to its worst cell or SRAM pin. The sum of the two is the drop of a
    # copy's worst cell, below the supply for VDD and above ground for VSS, and it is judged for each
    # placement and rail. The partition's own run has the power of the one copy that its bench names, and
    # its drop is taken for every copy.
    try:
        supply = supply_volts(arguments.liberty)
        results = []
        for rail in arguments.power + arguments.ground:
            ground = rail in arguments.ground
            top = drops(arguments.top / f"{rail}.voltage.csv", supply, ground)
            partition = drops(arguments.partition / f"{rail}.voltage.csv", supply, ground)
            missing = [copy for copy in COPIES if copy not in top]
            if missing:
                raise CannotRun(f"the top's {rail} voltages have no row for {', '.join(missing)}")
            # The file gives microvolts. A copy that reads no drop at all drew no current in the top's run.
            unloaded = [copy for copy in COPIES if top[copy] < 1e-6]
            if unloaded:
                raise CannotRun(f"the top's {rail} run shows no drop at {', '.join(unloaded)}, so their load is missing from that run")
            currents = (largest_current(arguments.top / f"{rail}.current.csv"),
                        largest_current(arguments.partition / f"{rail}.current.csv"))
            results.append((rail, top, max(partition.values()), currents))
    except (CannotRun, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"cannot run: {error}")
        return 2

    limit_mv = 1e3 * supply * LIMIT_PCT / 100
    print(f"IR drop at {PEAK_FACTOR:g} times the workload's power, against {LIMIT_PCT:g}% of {supply:g} V "
          f"({limit_mv:.1f} mV)")
    missed = 0
    figures = []
    for rail, top, partition, currents in results:
        for copy in COPIES:
            scaled = PEAK_FACTOR * (top[copy] + partition)
            share = 100 * scaled / supply
            verdict = "pass" if share <= LIMIT_PCT else "FAIL"
            missed += verdict == "FAIL"
            print(f"{verdict:4}  {rail:4} {copy:9} top {1e3 * top[copy]:6.2f} mV  partition {1e3 * partition:6.2f} mV"
                  f"  at {PEAK_FACTOR:g}x {1e3 * scaled:6.2f} mV  {share:5.2f}%")
            figures.append(f"{rail}\t{copy}\t{1e3 * top[copy]:.3f}\t{1e3 * partition:.3f}\t{1e3 * scaled:.3f}\t"
                           f"{share:.3f}\t{LIMIT_PCT:g}\t{verdict.lower()}")
        print(f"      {rail:4} largest wire current at {PEAK_FACTOR:g}x: top {1e3 * PEAK_FACTOR * currents[0]:.3f} mA,"
              f" partition {1e3 * PEAK_FACTOR * currents[1]:.3f} mA")

    if arguments.figures:
        arguments.figures.parent.mkdir(parents=True, exist_ok=True)
        arguments.figures.write_text("rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\n"
                                     + "\n".join(figures) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
