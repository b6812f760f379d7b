#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


class Missing(Exception):
    pass


def table(path, columns):
    """Rows of a figures file as dicts, after checking that it has the columns and a verdict in each row."""
    if not path.is_file():
        raise Missing(f"no {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if any(row.get(column) in (None, "") for column in columns + ["verdict"]) or row["verdict"] not in ("pass", "fail"):
            raise Missing(f"{path}:{number} is incomplete")
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


def result(rows):
    return "pass" if all(row["verdict"] == "pass" for row in rows) else "FAIL"


def flat_timing(folder, modes, corners, check):
    rows = [row for mode in modes for corner in corners
            for row in table(folder / "flat_timing" / f"{mode}_{corner}" / "flat_timing.tsv",
                             ["mode", "corner", "check", "wns_ps", "tns_ps"])
            if row["check"] == check]
    worst = min(rows, key=lambda row: float(row["wns_ps"]))
    total = sum(float(row["tns_ps"]) for row in rows)
    return (f"Flat {check} slack, {', '.join(modes)} at {' and '.join(corners)}", "0 ps or more",
            f"{float(worst['wns_ps']):.1f} ps ({worst['mode']} {worst['corner']}), TNS {total:.1f} ps", result(rows))


def clock_arrival(folder, modes, corners):
    rows = [row for mode in modes for corner in corners
            for row in table(folder / "clock_arrival" / f"{mode}_{corner}" / "clock_arrival.tsv",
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
        ("Port register insertion delay (clk)", "", ", ".join(spans), ""),
        ("Port register skew in one level", "",
         f"{float(skew['skew_ps']):.1f} ps ({skew['group']}, {skew['clock']}, {skew['mode']} {skew['corner']})", ""),
        ("Port registers from the arrival target", f"within {worst['limit_ps']} ps",
         f"{float(worst['worst_from_target_ps']):.1f} ps ({worst['group']}, {worst['clock']}, {worst['mode']} "
         f"{worst['corner']}, L {float(worst['target_ps']):.1f} ps)", result(rows)),
    ]


def clock_pins(folder, modes, corners):
    rows = [row for mode in modes for corner in corners
            for row in table(folder / "clock_arrival" / f"{mode}_{corner}" / "partition_clock_pins.tsv",
                             ["copy", "pin_arrival_ps", "pin_target_ps", "offset_ps", "limit_ps"])]
    worst = max(rows, key=lambda row: abs(float(row["offset_ps"])))
    return ("Partition clk pins from their target", f"within {worst['limit_ps']} ps",
            f"{float(worst['offset_ps']):+.1f} ps ({worst['copy']}, {worst['mode']} {worst['corner']}, "
            f"target {float(worst['pin_target_ps']):.1f} ps)", result(rows))


def slvt_share(folder):
    rows = table(folder / "slvt_share.tsv", ["level", "cells", "slvt_pct", "limit_pct"])
    return [(f"SLVT share of cells, {row['level']}", f"at most {row['limit_pct']}%",
             f"{float(row['slvt_pct']):.1f}% of {int(row['cells']):,}", result([row])) for row in rows]


def partition_floorplan(folder):
    rows = {row["item"]: row for row in table(folder / "partition_floorplan.tsv", ["item", "measured", "target"])}
    if set(rows) != {"utilization_pct", "plain_channel_um"}:
        raise Missing(f"{folder / 'partition_floorplan.tsv'} lacks an item")
    usage = rows["utilization_pct"]
    channel = rows["plain_channel_um"]
    # The outline check only says that the outline is the bump-grid outline nearest the target. The row itself
    # passes only where the figure rounds to the target.
    target = float(usage["target"].split("%")[0])
    outline = "nearest outline" if usage["verdict"] == "pass" else "outline not the nearest"
    return [("Partition utilization", f"{target:g}%", f"{usage['measured']}% ({outline})",
             "pass" if round(float(usage["measured"])) == round(target) else "FAIL"),
            ("Plain channels in the partition", channel["target"], f"widest {channel['measured']} um", result([channel]))]


def ir_drop(folder):
    rows = table(folder / "ir_drop.tsv", ["rail", "copy", "at_peak_pct", "limit_pct"])
    worst = max(rows, key=lambda row: float(row["at_peak_pct"]))
    return ("IR drop at 1.25 times peak, each placement and rail", f"at most {worst['limit_pct']}%",
            f"{float(worst['at_peak_pct']):.2f}% ({worst['rail']} {worst['copy']})", result(rows))


def nested_pins(folder):
    rows = table(folder / "nested_pin_markers.tsv", ["rule", "markers", "off_pins"])
    return [(f"Top DRC markers of {row['rule']} on the partition's SRAM pins", "every marker",
             f"{int(row['markers']) - int(row['off_pins']):,} of {int(row['markers']):,}", result([row])) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Table of the figures that the project's own scripts measure.")
    parser.add_argument("folder", type=Path, help="the scripts' build folder")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    folder, modes, corners = arguments.folder, arguments.modes, arguments.corners
    steps = [
        ("Flat setup slack", lambda: [flat_timing(folder, modes, corners, "setup")]),
        ("Flat hold slack", lambda: [flat_timing(folder, modes, corners, "hold")]),
        ("Port registers from the arrival target", lambda: clock_arrival(folder, modes, corners)),
        ("Partition clk pins from their target", lambda: [clock_pins(folder, modes, corners)]),
        ("SLVT share of cells", lambda: slvt_share(folder)),
        ("Partition utilization and plain channels", lambda: partition_floorplan(folder)),
        ("IR drop at 1.25 times peak", lambda: [ir_drop(folder)]),
        ("Top DRC markers on the partition's SRAM pins", lambda: nested_pins(folder)),
    ]
    lines = []
    missing = []
    for label, step in steps:
        try:
            lines += step()
        except (Missing, OSError, ValueError, KeyError, csv.Error) as error:
            lines.append((label, "", f"not measured: {error}", "missing"))
            missing.append(label)

    header = ("Figure", "Target", "Measured", "Result")
    widths = [max(len(str(line[column])) for line in lines + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    print("\n".join(text))
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text("\n".join(text) + "\n")

    if missing:
        print(f"cannot run: no figures for {', '.join(missing)}")
        return 2
    return 1 if any(line[3] == "FAIL" for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
