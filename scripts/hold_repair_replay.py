#!/usr/bin/env python3
"""What the global-route hold repair gave to endpoints that met its margin before it ran.

    scripts/hold_repair_replay.py --before slack_before.tsv --after slack_after.tsv --margin 11 \
        --output replay.tsv

Both files come from scripts/hold_repair_replay.tcl. An endpoint counts as buffered when the worst
fast-corner hold path into it holds more hold buffers after the repair than before; it counts as met
before when its slack was at the margin or more at both corners. The output has a row for each class of
endpoint and one for all; the classes go by the endpoint's and startpoint's names as in
scripts/hold_buffer_classes.py, shortened. The script stops on a missing file, column or endpoint and on a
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
            entry = (float(row["fast_slack_ps"]), float(row["slow_slack_ps"]), int(row["hold_buffers"]),
                     row["startpoint"])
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


def main():
    parser = argparse.ArgumentParser()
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
        classes = {}
        for endpoint, (fast, slow, buffers, start) in before.items():
            fast_after, slow_after, buffers_after, _ = after[endpoint]
            row = classes.setdefault(kind(endpoint, start), [0, 0, 0, 0, 0, []])
            row[0] += 1
            below = min(fast, slow) < options.margin
            row[1] += below
            if buffers_after > buffers:
                row[2] += 1
                if not below:
                    row[3] += 1
                    row[4] += buffers_after - buffers
                    row[5].append(fast)
    except ReplayError as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2
    total = [sum(row[i] for row in classes.values()) for i in range(5)] + [
        [value for row in classes.values() for value in row[5]]]
    with open(options.output, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["class", "endpoints", "below_margin_before", "buffered", "buffered_met_before",
                         "buffers_on_met", "met_before_fast_slack_min_ps", "met_before_fast_slack_max_ps"])
        for name, row in sorted(classes.items()) + [("all", total)]:
            low = f"{min(row[5]):.1f}" if row[5] else "-"
            high = f"{max(row[5]):.1f}" if row[5] else "-"
            writer.writerow([name] + row[:5] + [low, high])
            print(f"{name:32s} {row[0]:6d} endpoints, {row[1]:5d} below {options.margin:g} ps before, "
                  f"{row[2]:5d} buffered, {row[3]:5d} of them met before ({row[4]} buffers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
