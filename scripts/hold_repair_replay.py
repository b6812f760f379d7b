#!/usr/bin/env python3
"""What the global-route hold repair gave to paths that met its margin before it ran.

    scripts/hold_repair_replay.py [--level LEVEL] --before slack_before.tsv --after slack_after.tsv \
        --margin 11 --output replay.tsv

Both files come from scripts/hold_repair_replay.tcl: every hold endpoint's slack at both corners, with the
hold buffers on its worst fast-corner path. A buffer is new when no path before the repair holds it. It
was asked for when some endpoint whose worst path after the repair holds it had less than the margin at
either corner before; else every path that it lies on met the margin before the repair, as far as the
worst paths show. Each new buffer takes the class of its endpoint with the least slack before, by the
endpoint's and startpoint's names and the level (moab_pbuf, the default, or pbuf_partition). The output
has a row for each class and one for all. The script stops on a missing file, column or endpoint and on a
figure that it can't read.
"""

import argparse
import csv
import sys

COLUMNS = ("endpoint", "fast_slack_ps", "slow_slack_ps", "hold_buffers", "startpoint")


class ReplayError(Exception):
    pass


def read(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            header = tuple(reader.fieldnames or ())
            rows = list(reader)
    except OSError as error:
        raise ReplayError(f"cannot read {path}: {error}")
    if header != COLUMNS:
        raise ReplayError(f"{path}: header {list(header)}, expected {list(COLUMNS)}")
    if not rows:
        raise ReplayError(f"{path} has no rows")
    table = {}
    for number, row in enumerate(rows, start=2):
        try:
            buffers = row["hold_buffers"]
            if not buffers or any(not name.startswith("hold") for name in buffers.split(",")) and buffers != "-":
                raise ValueError(buffers)
            entry = (float(row["fast_slack_ps"]), float(row["slow_slack_ps"]),
                     () if buffers == "-" else tuple(buffers.split(",")), row["startpoint"])
        except (TypeError, ValueError):
            raise ReplayError(f"{path}:{number}: a figure can't be read: {row}")
        if row["endpoint"] in table:
            raise ReplayError(f"{path}:{number}: endpoint {row['endpoint']} twice")
        table[row["endpoint"]] = entry
    return table


def kind(endpoint, startpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else ""
    if pin in ("SI", "SE") or "scan" in endpoint or "scan" in startpoint or "test" in startpoint \
            or "mbist" in endpoint or "mbist" in startpoint:
        return "scan and test"
    if endpoint.startswith("u_part_"):
        return "into a partition"
    if "/" not in endpoint:
        return "output port"
    if startpoint.startswith("u_part_"):
        return "from a partition (read return)"
    if startpoint.startswith("reg_") or endpoint.startswith("u_reg_"):
        return "register port"
    return "spine"


def partition_kind(endpoint, startpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else ""
    if pin in ("SI", "SE") or "scan" in endpoint or "scan" in startpoint or "test" in startpoint \
            or "mbist" in endpoint or "mbist" in startpoint:
        return "scan and test"
    if ".u_macro/" in endpoint:
        return "SRAM inputs"
    if "/" not in endpoint:
        return "output ports"
    if "/" not in startpoint:
        return "from input ports"
    return "between registers"


KINDS = {"moab_pbuf": kind, "pbuf_partition": partition_kind}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(KINDS), default="moab_pbuf")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        before, after = read(options.before), read(options.after)
        missing = sorted(set(before) ^ set(after))
        if missing:
            raise ReplayError(f"{len(missing)} endpoints are in one file only, such as {missing[0]}")
    except ReplayError as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2
    old = {buffer for entry in before.values() for buffer in entry[2]}
    reached = {}
    for endpoint, (_, _, buffers, _) in after.items():
        fast, slow, _, start = before[endpoint]
        for buffer in buffers:
            if buffer not in old:
                reached.setdefault(buffer, []).append((min(fast, slow), fast, endpoint, start))
    classes = {}
    for buffer, endpoints in reached.items():
        worst, fast, endpoint, start = min(endpoints)
        row = classes.setdefault(KINDS[options.level](endpoint, start), [0, 0, []])
        row[0] += 1
        if worst >= options.margin:
            row[1] += 1
            row[2].append(fast)
    below = {}
    for endpoint, (fast, slow, _, start) in before.items():
        if min(fast, slow) < options.margin:
            name = KINDS[options.level](endpoint, start)
            below[name] = below.get(name, 0) + 1
    names = sorted(set(classes) | set(below))
    total = [sum(classes.get(name, [0, 0, []])[i] for name in names) for i in range(2)] + [
        [value for name in names for value in classes.get(name, [0, 0, []])[2]]]
    with open(options.output, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["class", "endpoints_below_margin_before", "new_buffers", "new_buffers_not_asked",
                         "not_asked_fast_slack_min_ps", "not_asked_fast_slack_max_ps"])
        for name, row, count in [(name, classes.get(name, [0, 0, []]), below.get(name, 0)) for name in names] + [
                ("all", total, sum(below.values()))]:
            low = f"{min(row[2]):.1f}" if row[2] else "-"
            high = f"{max(row[2]):.1f}" if row[2] else "-"
            writer.writerow([name, count, row[0], row[1], low, high])
            print(f"{name:32s} {count:5d} endpoints below {options.margin:g} ps before; {row[0]:5d} new buffers, "
                  f"{row[1]:5d} of them on paths that met it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
