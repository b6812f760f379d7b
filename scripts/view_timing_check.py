#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PS = 5.0
SESSIONS = ("view", "flat")
CHECKS = ("setup", "hold")
PIN_COLUMNS = ["session", "mode", "corner", "copy", "pin", "clock", "loads", "load_cells", "load_pins", "setup_ps", "hold_ps"]
REFERENCE_COLUMNS = ["session", "mode", "corner", "clock", "pin", "arrival_ps"]
TABLE_COLUMNS = ["mode", "corner", "class", "copy", "check", "pins", "view_ps", "flat_ps", "difference_ps", "pin",
                 "limit_ps", "verdict"]

# PIN CLASSES
# The first pattern that matches a pin's name gives its class.
CLASSES = [
    ("lanes", r"pt_in\[\d+\]"),
    ("write broadcast", r"wcmd_\w+(\[\d+\])?"),
    ("read requests", r"rcmd_\w+(\[\d+\])?"),
    ("reset and control", r"rst_n"),
    ("scan and test", r"scan_in\[\d+\]|scan_en|test_mode|mbist_en"),
]


class CannotRun(Exception):
    pass


def pin_class(pin):
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, pin):
            return name
    return "other"


def slack(text, path, number):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}:{number}: slack '{text}' is not a number")


def read_table(path, columns, session, mode, corner):
    if not path.is_file():
        raise CannotRun(f"no {path}")
    with open(path, newline="") as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        if (row["session"], row["mode"], row["corner"]) != (session, mode, corner):
            raise CannotRun(f"{path}:{number}: a row of {row['session']} {row['mode']} {row['corner']}")
        rows.append((number, row))
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def read_pins(path, session, mode, corner):
    pins = {}
    for number, row in read_table(path, PIN_COLUMNS, session, mode, corner):
        if row["clock"] not in ("0", "1") or not row["loads"].isdigit():
            raise CannotRun(f"{path}:{number}: cannot read the clock flag or load count")
        key = (row["copy"], row["pin"])
        if key in pins:
            raise CannotRun(f"{path}:{number}: {'/'.join(key)} is listed twice")
        pins[key] = dict(row, clock=row["clock"] == "1", loads=int(row["loads"]),
                         setup=slack(row["setup_ps"], path, number), hold=slack(row["hold_ps"], path, number))
    return pins


def read_references(path, session, mode, corner):
    references = {}
    for number, row in read_table(path, REFERENCE_COLUMNS, session, mode, corner):
        references[row["clock"]] = (row["pin"], slack(row["arrival_ps"], path, number))
    return references


def signed(value):
    text = f"{value:+.1f}"
    return "+0.0" if text == "-0.0" else text


def copy_order(copy):
    return int(re.sub(r"\D", "", copy) or 0), copy


def compare(folder, run):
    """Rows of the table, misses and notes of one mode and corner."""
    mode, corner = run.rsplit("_", 1)
    pins = {session: read_pins(folder / run / session / "pins.tsv", session, mode, corner) for session in SESSIONS}
    references = {session: read_references(folder / run / session / "references.tsv", session, mode, corner)
                  for session in SESSIONS}
    view, flat = pins["view"], pins["flat"]
    misses, notes = [], []

    for key in sorted(set(view) ^ set(flat)):
        misses.append(f"{run}: {'/'.join(key)} is an input pin of the {'view' if key in view else 'flat'} session only")
    for clock in sorted(set(references["view"]) | set(references["flat"])):
        found = [references[session].get(clock) for session in SESSIONS]
        if None in found:
            misses.append(f"{run}: {clock} has a port reference in one session only")
            continue
        notes.append(f"{run}: port reference {clock}: view {found[0][0]} at {found[0][1]:.1f} ps, "
                     f"flat {found[1][0]} at {found[1][1]:.1f} ps")

    groups = {}
    untimed = Counter()
    clocks = set()
    for key in sorted(set(view) & set(flat)):
        copy, pin = key
        ours, theirs = view[key], flat[key]
        if theirs["loads"] == 0:
            misses.append(f"{run}: {copy}/{pin} drives no leaf pin inside the copy")
            continue
        if ours["clock"] != theirs["clock"]:
            misses.append(f"{run}: {copy}/{pin} carries a clock in one session only")
            continue
        if ours["clock"]:
            clocks.add(pin)
            continue
        kind = pin_class(pin)
        for check in CHECKS:
            group = groups.setdefault((kind, copy, check), [])
            if ours[check] is None and theirs[check] is None:
                untimed[(kind, pin, check)] += 1
            elif ours[check] is None or theirs[check] is None:
                misses.append(f"{run}: {copy}/{pin} {check} is timed in the "
                              f"{'flat' if ours[check] is None else 'view'} session only")
            else:
                group.append((ours[check] - theirs[check], pin, ours[check], theirs[check]))

    rows = []
    for (kind, copy, check), group in sorted(groups.items(), key=lambda item: (
            [name for name, _ in CLASSES + [("other", "")]].index(item[0][0]), copy_order(item[0][1]),
            CHECKS.index(item[0][2]))):
        if not group:
            misses.append(f"{run}: no {check} path is timed at any {kind} pin of {copy}")
            continue
        difference, pin, ours, theirs = max(group)
        rows.append(dict(mode=mode, corner=corner, **{"class": kind}, copy=copy, check=check, pins=len(group),
                         view_ps=f"{ours:.1f}", flat_ps=f"{theirs:.1f}", difference_ps=signed(difference),
                         pin=f"{copy}/{pin}", limit_ps=f"{LIMIT_PS:.0f}",
                         verdict="fail" if difference > LIMIT_PS else "pass"))

    if clocks:
        notes.append(f"{run}: not compared, the clock pin{'s' if len(clocks) > 1 else ''} {', '.join(sorted(clocks))}")
    held = sorted({(kind, pin) for kind, pin, _ in untimed})
    if held:
        notes.append(f"{run}: untimed in both sessions: " + ", ".join(
            f"{pin} ({' and '.join(check for check in CHECKS if untimed[(kind, pin, check)])})" for kind, pin in held))
    return rows, misses, notes, flat


def loads_note(flat):
    """What the copies' input ports drive, from one flat session."""
    drives = Counter()
    other = set()
    for (copy, pin), row in flat.items():
        cells = row["load_cells"].split(",") if row["load_cells"] else []
        if row["loads"] == 1 and re.match(r"(BUF|HB)", cells[0]):
            drives["one buffer"] += 1
        else:
            drives[f"{row['loads']} leaf pins" if row["loads"] != 1 else "one other pin"] += 1
            other.add(f"{pin} ({row['load_pins'].replace(copy + '/', '') or 'nothing'})")
    copies = len({copy for copy, _ in flat})
    text = ", ".join(f"{count // copies} {kind}" for kind, count in sorted(drives.items()))
    return f"inputs of each copy drive: {text}" + (f"; not a single buffer: {', '.join(sorted(other))}" if other else "")


def main():
    parser = argparse.ArgumentParser(description="Pair the partition input slacks of the view and flat sessions.")
    parser.add_argument("folder", type=Path, help="folder that holds RUN/view and RUN/flat of each run")
    parser.add_argument("--run", action="append", required=True, help="MODE_CORNER, once for each")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()

    rows, misses, notes = [], [], []
    try:
        for run in arguments.run:
            if not re.fullmatch(r"\w+_(SS|TT|FF)", run):
                raise CannotRun(f"run {run} is not MODE_CORNER")
            found, missed, noted, flat = compare(arguments.folder, run)
            rows += found
            misses += missed
            notes += noted
        notes.append(loads_note(flat))
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2

    with open(arguments.table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=TABLE_COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    # One line for each class, check and run, with the copy and pin of its largest difference
    lines = []
    beyond = 0
    runs = dict.fromkeys((row["mode"], row["corner"]) for row in rows)
    for mode, corner in runs:
        for kind in dict.fromkeys(row["class"] for row in rows if (row["mode"], row["corner"]) == (mode, corner)):
            for check in CHECKS:
                group = [row for row in rows if (row["mode"], row["corner"], row["class"], row["check"]) ==
                         (mode, corner, kind, check)]
                if not group:
                    continue
                worst = max(group, key=lambda row: float(row["difference_ps"]))
                over = [row["copy"] for row in group if row["verdict"] == "fail"]
                beyond += len(over)
                lines.append(f"{'FAIL' if over else 'pass'}  view {check:<5} {mode:<10} {corner}  {kind:<17} "
                             f"{sum(row['pins'] for row in group):5d} pins  largest {worst['difference_ps']:>6} ps "
                             f"at {worst['pin']} (view {worst['view_ps']}, flat {worst['flat_ps']})"
                             + (f", {len(over)} of {len(group)} copies beyond {LIMIT_PS:.0f} ps" if over else ""))
    failed = beyond or misses
    lines += [f"FAIL  {miss}" for miss in misses]
    lines.append(f"{'FAIL' if failed else 'pass'}  partition input slack through the views, {len(arguments.run)} runs: "
                 f"{beyond} of {len(rows)} class rows beyond {LIMIT_PS:.0f} ps optimistic, {len(misses)} unpaired")
    text = "\n".join(lines + [""] + notes) + "\n"
    arguments.summary.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
