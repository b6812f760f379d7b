#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


class Missing(Exception):
    pass


# PENDING KEYS
# The key of each figure's row in the pending list, by the make target of its script and the figure's item. A
# miss whose item is not here has no key, so no pending row can cover it.
PENDING_KEYS = {
    ("flat-timing", "setup"): "flat_setup_slack",
    ("flat-timing", "hold"): "flat_hold_slack",
    ("clock-arrival", "registers"): "port_register_arrival",
    ("clock-arrival", "partition pins"): "partition_clock_pins",
    ("clock-arrival", "pin bound"): "partition_clock_pin_bound",
    ("clock-arrival", "lane pairs"): "partition_clock_pairs",
    ("slvt-share", "pbuf_partition"): "slvt_share_partition",
    ("slvt-share", "moab_pbuf"): "slvt_share_top",
    ("partition-floorplan", "outline"): "partition_outline",
    ("partition-floorplan", "utilization"): "partition_utilization",
    ("partition-floorplan", "plain channels"): "partition_plain_channels",
    ("ir-drop", "rails"): "ir_drop",
    ("nested-pin-markers", "M4.W.3"): "nested_pin_markers",
    ("view-timing-check", "setup"): "view_timing_setup",
    ("view-timing-check", "hold"): "view_timing_hold",
}

# Files that hold a session's verdicts besides the one that make builds
VERDICT_FILES = {"clock_arrival.tsv": ["clock_arrival.tsv", "partition_clock_pins.tsv", "partition_clock_pairs.tsv"]}


class Line:
    def __init__(self, script, item, figure, target="", measured="", result=""):
        self.figure, self.target, self.measured, self.result = figure, target, measured, result
        self.key = PENDING_KEYS.get((script, item))


class Figures:
    """The scripts' figures files under one folder, each read once."""

    def __init__(self, folder):
        self.folder = folder
        self.rows = {}

    def table(self, name, columns):
        """Rows of a figures file as dicts, after checking that it has the columns and a verdict in each row."""
        path = self.folder / name
        if name not in self.rows:
            if not path.is_file():
                raise Missing(f"no {path}")
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
            for number, row in enumerate(rows, 2):
                if any(row.get(column) in (None, "") for column in columns + ["verdict"]) \
                        or row["verdict"] not in ("pass", "fail"):
                    raise Missing(f"{path}:{number} is incomplete")
            if not rows:
                raise Missing(f"{path} has no rows")
            self.rows[name] = rows
        return self.rows[name]

    def missed(self, name):
        """Whether a figures file, with the files that hold the rest of its session's verdicts, holds a miss."""
        siblings = [str(Path(name).parent / sibling) for sibling in VERDICT_FILES.get(Path(name).name, [Path(name).name])]
        return any("fail" in (row["verdict"], row.get("bound_verdict"))
                   for sibling in siblings for row in self.rows.get(sibling, []))


def result(rows):
    return "pass" if all(row["verdict"] == "pass" for row in rows) else "FAIL"


def flat_timing(figures, modes, corners, check):
    rows = []
    for mode in modes:
        for corner in corners:
            name = f"flat_timing/{mode}_{corner}/flat_timing.tsv"
            session = figures.table(name, ["mode", "corner", "check", "wns_ps", "tns_ps"])
            if any(row["check"] not in ("setup", "hold") for row in session):
                raise Missing(f"{figures.folder / name} has a check other than setup and hold")
            rows += [row for row in session if row["check"] == check]
    worst = min(rows, key=lambda row: float(row["wns_ps"]))
    total = sum(float(row["tns_ps"]) for row in rows)
    return Line("flat-timing", check, f"Flat {check} slack, {', '.join(modes)} at {' and '.join(corners)}",
                "0 ps or more", f"{float(worst['wns_ps']):.1f} ps ({worst['mode']} {worst['corner']}), TNS {total:.1f} ps",
                result(rows))


def clock_arrival(figures, modes, corners):
    rows = [row for mode in modes for corner in corners
            for row in figures.table(f"clock_arrival/{mode}_{corner}/clock_arrival.tsv",
                                     ["group", "clock", "insertion_min_ps", "insertion_max_ps", "skew_ps",
                                      "worst_from_target_ps", "target_ps", "limit_ps"])]
    worst = max(rows, key=lambda row: float(row["worst_from_target_ps"]))
    skew = max(rows, key=lambda row: float(row["skew_ps"]))
    spans = []
    for corner in corners:
        clk = [row for row in rows if row["clock"] == "clk" and row["corner"] == corner]
        if clk:
            spans.append(f"{corner} {min(float(row['insertion_min_ps']) for row in clk):.1f} to "
                         f"{max(float(row['insertion_max_ps']) for row in clk):.1f} ps")
    return [
        Line("clock-arrival", "", "Port register insertion delay (clk)", measured=", ".join(spans)),
        Line("clock-arrival", "", "Port register skew in one level",
             measured=f"{float(skew['skew_ps']):.1f} ps ({skew['group']}, {skew['clock']}, {skew['mode']} {skew['corner']})"),
        Line("clock-arrival", "registers", "Port registers from the arrival target", f"within {worst['limit_ps']} ps",
             f"{float(worst['worst_from_target_ps']):.1f} ps ({worst['group']}, {worst['clock']}, {worst['mode']} "
             f"{worst['corner']}, L {float(worst['target_ps']):.1f} ps)", result(rows)),
    ]


def clock_pins(figures, modes, corners):
    rows = [row for mode in modes for corner in corners
            for row in figures.table(f"clock_arrival/{mode}_{corner}/partition_clock_pins.tsv",
                                     ["copy", "pin_arrival_ps", "pin_target_ps", "offset_ps", "limit_ps"])]
    worst = max(rows, key=lambda row: abs(float(row["offset_ps"])))
    return Line("clock-arrival", "partition pins", "Partition clk pins from their target", f"within {worst['limit_ps']} ps",
                f"{float(worst['offset_ps']):+.1f} ps ({worst['copy']}, {worst['mode']} {worst['corner']}, "
                f"target {float(worst['pin_target_ps']):.1f} ps)", result(rows))


def clock_pin_bound(figures, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            name = f"clock_arrival/{mode}_{corner}/partition_clock_pins.tsv"
            session = figures.table(name, ["copy", "offset_ps", "bound_ps", "bound_verdict"])
            if any(row.get("bound_ps") in (None, "") or row.get("bound_verdict") not in ("pass", "fail")
                   for row in session):
                raise Missing(f"{figures.folder / name} has no pin bound in some row")
            rows += session
    worst = max(rows, key=lambda row: abs(float(row["offset_ps"])))
    return Line("clock-arrival", "pin bound", "Partition clk pins from their target, bound", f"within {worst['bound_ps']} ps",
                f"{float(worst['offset_ps']):+.1f} ps ({worst['copy']}, {worst['mode']} {worst['corner']})",
                "pass" if all(row["bound_verdict"] == "pass" for row in rows) else "FAIL")


def clock_pairs(figures, modes, corners):
    rows = [row for mode in modes for corner in corners
            for row in figures.table(f"clock_arrival/{mode}_{corner}/partition_clock_pairs.tsv",
                                     ["upstream", "downstream", "difference_ps", "limit_ps"])]
    worst = max(rows, key=lambda row: float(row["difference_ps"]))
    return Line("clock-arrival", "lane pairs", "Lane capture clk pin behind the launching copy's",
                f"at most {worst['limit_ps']} ps",
                f"{float(worst['difference_ps']):+.1f} ps ({worst['upstream']} to {worst['downstream']}, "
                f"{worst['mode']} {worst['corner']})", result(rows))


def slvt_share(figures):
    rows = figures.table("slvt_share.tsv", ["level", "cells", "slvt_pct", "limit_pct"])
    return [Line("slvt-share", row["level"], f"SLVT share of cells, {row['level']}", f"at most {row['limit_pct']}%",
                 f"{float(row['slvt_pct']):.1f}% of {int(row['cells']):,}", result([row])) for row in rows]


def partition_floorplan(figures):
    rows = {row["item"]: row for row in figures.table("partition_floorplan.tsv", ["item", "measured", "target"])}
    if set(rows) != {"utilization_pct", "plain_channel_um"}:
        raise Missing(f"{figures.folder / 'partition_floorplan.tsv'} lacks an item")
    usage = rows["utilization_pct"]
    channel = rows["plain_channel_um"]

    # The check's own utilization verdict is on the outline, which must be the bump-grid outline nearest the
    # target. The utilization itself passes only where it rounds to the target.
    target = float(usage["target"].split("%")[0])
    outline = "nearest" if usage["verdict"] == "pass" else f"not the {usage['target'].split(', ', 1)[-1]}"
    return [Line("partition-floorplan", "outline", "Partition outline on the bump grid", f"nearest {target:g}%",
                 outline, result([usage])),
            Line("partition-floorplan", "utilization", "Partition utilization", f"{target:g}%", f"{usage['measured']}%",
                 "pass" if round(float(usage["measured"])) == round(target) else "FAIL"),
            Line("partition-floorplan", "plain channels", "Plain channels in the partition", channel["target"],
                 f"widest {channel['measured']} um", result([channel]))]


def ir_drop(figures):
    rows = figures.table("ir_drop.tsv", ["rail", "copy", "at_peak_pct", "limit_pct"])
    worst = max(rows, key=lambda row: float(row["at_peak_pct"]))
    return Line("ir-drop", "rails", "IR drop at 1.25 times peak, each placement and rail", f"at most {worst['limit_pct']}%",
                f"{float(worst['at_peak_pct']):.2f}% ({worst['rail']} {worst['copy']})", result(rows))


def nested_pins(figures):
    rows = figures.table("nested_pin_markers.tsv", ["rule", "markers", "off_pins"])
    return [Line("nested-pin-markers", row["rule"], f"Top DRC markers of {row['rule']} on the partition's SRAM pins",
                 "every marker", f"{int(row['markers']) - int(row['off_pins']):,} of {int(row['markers']):,}",
                 result([row])) for row in rows]


def view_timing(figures, check):
    rows = [row for row in figures.table("view_timing_check/view_timing_check.tsv",
                                         ["mode", "corner", "class", "copy", "check", "difference_ps", "pin"])
            if row["check"] == check]
    if not rows:
        raise Missing(f"view_timing_check.tsv has no {check} rows")
    worst = max(rows, key=lambda row: abs(float(row["difference_ps"])))
    return Line("view-timing-check", check, f"Views against flat timing, {check} at the partitions' inputs",
                f"within {worst['limit_ps']} ps",
                f"{float(worst['difference_ps']):+.1f} ps ({worst['class']}, {worst['pin']}, {worst['mode']} {worst['corner']})",
                result(rows))


def pending_rows(path):
    """The pending list as key and reason. Keys with a colon belong to the sign-off command."""
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, *reason = line.split(None, 1)
        if ":" not in key and not reason:
            raise Missing(f"{path}:{number} gives {key} no reason")
        rows[key] = " ".join(reason)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Table of the figures that the project's own scripts measure.")
    parser.add_argument("folder", type=Path, help="the scripts' build folder")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--pending", type=Path, help="the pending list, whose rows without a colon cover the scripts' misses")
    parser.add_argument("--failed", nargs="*", default=[],
                        help="figures files, under the folder, whose script exited nonzero")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    folder, modes, corners = arguments.folder, arguments.modes, arguments.corners
    figures = Figures(folder)
    steps = [
        ("flat-timing", "Flat setup slack", lambda: [flat_timing(figures, modes, corners, "setup")]),
        ("flat-timing", "Flat hold slack", lambda: [flat_timing(figures, modes, corners, "hold")]),
        ("clock-arrival", "Port registers from the arrival target", lambda: clock_arrival(figures, modes, corners)),
        ("clock-arrival", "Partition clk pins from their target", lambda: [clock_pins(figures, modes, corners)]),
        ("clock-arrival", "Partition clk pins from their target, bound",
         lambda: [clock_pin_bound(figures, modes, corners)]),
        ("clock-arrival", "Lane capture clk pin behind the launching copy's", lambda: [clock_pairs(figures, modes, corners)]),
        ("slvt-share", "SLVT share of cells", lambda: slvt_share(figures)),
        ("partition-floorplan", "Partition outline, utilization and plain channels", lambda: partition_floorplan(figures)),
        ("ir-drop", "IR drop at 1.25 times peak", lambda: [ir_drop(figures)]),
        ("nested-pin-markers", "Top DRC markers on the partition's SRAM pins", lambda: nested_pins(figures)),
        ("view-timing-check", "Views against flat timing, setup", lambda: [view_timing(figures, "setup")]),
        ("view-timing-check", "Views against flat timing, hold", lambda: [view_timing(figures, "hold")]),
    ]
    lines = []
    missing = []
    unmeasured = set()
    for script, label, step in steps:
        try:
            lines += step()
        except (Missing, OSError, ValueError, KeyError, csv.Error) as error:
            lines.append(Line(script, None, label, "", f"not measured: {error}", "missing"))
            missing.append(label)
            unmeasured.add(script)

    cannot = []
    if missing:
        cannot.append(f"no figures for {', '.join(missing)}")
    pending = {}
    if arguments.pending:
        try:
            pending = pending_rows(arguments.pending)
        except (Missing, OSError, UnicodeDecodeError) as error:
            cannot.append(f"pending list: {error}")

    # MISSES
    # A miss is open where its key has a row in the pending list, and fails otherwise.
    failures = []
    listed = []
    for line in lines:
        if line.result != "FAIL":
            continue
        if line.key is None:
            failures.append(f"FAIL  {line.figure}: the figure has no pending key, so it counts as unlisted")
        elif line.key in pending:
            line.result = f"OPEN (listed: {line.key})"
            listed.append(line.key)
        else:
            failures.append(f"FAIL  {line.figure}: no pending row {line.key}")

    # PENDING ROWS
    # A row under which nothing fails must be removed, as for the sign-off command's own rows, so that it can
    # not cover a later miss with an outdated reason. A key of a script that left no figures is not judged.
    notes = []
    scripts = {key: script for (script, _), key in PENDING_KEYS.items()}
    for key in pending:
        if ":" in key:
            continue
        if key not in scripts:
            notes.append(f"note: pending row {key} names no figure of these scripts")
        elif key not in listed and scripts[key] not in unmeasured:
            failures.append(f"FAIL  pending row {key}: nothing fails under it, so the row must be removed")

    # SCRIPTS THAT EXITED NONZERO
    # A script exits nonzero on a miss, and also when it fails after writing its figures. A nonzero exit is
    # taken as a miss only where the figures hold one.
    known = {f"{script}/{mode}_{corner}/{script}.tsv" for script in ("flat_timing", "clock_arrival")
             for mode in modes for corner in corners}
    known |= {"slvt_share.tsv", "partition_floorplan.tsv", "ir_drop.tsv", "nested_pin_markers.tsv",
              "view_timing_check/view_timing_check.tsv"}
    for name in arguments.failed:
        if name not in known:
            cannot.append(f"{name} is not a figures file of these scripts")
        elif name in figures.rows and not figures.missed(name):
            cannot.append(f"the script of {name} exited nonzero, and its figures hold no miss")

    header = ("Figure", "Target", "Measured", "Result")
    cells = [(line.figure, line.target, line.measured, line.result) for line in lines]
    widths = [max(len(str(cell[column])) for cell in cells + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]
    text.append(rule)
    text += notes + failures + [f"cannot run: {message}" for message in cannot]
    if cannot or failures:
        text.append("scripts FAIL")
    elif listed:
        text.append(f"scripts OPEN (listed: {', '.join(listed)})")
    else:
        text.append("scripts PASS")
    print("\n".join(text))
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text("\n".join(text) + "\n")

    if cannot:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
