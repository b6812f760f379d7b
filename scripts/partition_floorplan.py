#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Lines of the partition's placed-design check, which also reads a final layout and judges these two items
ITEMS = {
    "utilization": re.compile(r"^(pass|FAIL)  utilization +([0-9.]+)% \(cells ([0-9.]+), macros ([0-9.]+) um2\) +(\S.*)$"),
    "plain channels": re.compile(r"^(pass|FAIL)  plain channels +widest ([0-9.]+) um +(\S.*)$"),
}


def main():
    parser = argparse.ArgumentParser(
        description="Partition utilization and plain channels, from the placed-design check's log of a layout.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--figures", type=Path, help="TSV file for the summary")
    arguments = parser.parse_args()

    try:
        lines = arguments.log.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"cannot run: {error}")
        return 2
    for line in lines:
        if line.startswith("FAIL  cannot check:"):
            print(f"cannot run: the check {line[6:]}")
            return 2

    found = {}
    for item, pattern in ITEMS.items():
        matches = [match for line in lines if (match := pattern.match(line))]
        if len(matches) != 1:
            print(f"cannot run: {arguments.log} has {len(matches)} lines on {item}, not one")
            return 2
        found[item] = matches[0]

    usage = found["utilization"]
    channels = found["plain channels"]
    rows = [
        ("utilization_pct", usage[2], usage[5], usage[1]),
        ("plain_channel_um", channels[2], channels[3], channels[1]),
    ]
    print(f"{usage[1]:4}  partition utilization  {usage[2]}% (cells {usage[3]}, macros {usage[4]} um2) against {usage[5]}")
    print(f"{channels[1]:4}  plain channels         widest {channels[2]} um, {channels[3]}")

    if arguments.figures:
        arguments.figures.parent.mkdir(parents=True, exist_ok=True)
        arguments.figures.write_text("item\tmeasured\ttarget\tverdict\n"
                                     + "".join(f"{name}\t{value}\t{target}\t{verdict.lower()}\n"
                                               for name, value, target, verdict in rows))
    return 1 if any(row[3] == "FAIL" for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
