#!/usr/bin/env python3
"""Fall of hold slack from global route to sign-off at the top, by the clock branch of each path's ends."""
import argparse
import csv
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class BranchError(Exception):
    pass


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = text.find(f"module {top}")
    if start < 0:
        raise BranchError(f"{path} holds no module {top}")
    body = text[text.index(";", start):]
    instances, drivers = {}, {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not instances:
        raise BranchError(f"{path}: no instance read in {top}")
    return instances, drivers


# The clock gate that a register's clock passes, or root. Tree buffers and inverters are walked through.
def branch(register, instances, drivers):
    net = instances[register][1].get("CLK")
    if net is None:
        raise BranchError(f"{register} has no CLK pin")
    for _ in range(200):
        if net not in drivers:
            return "root"
        name = drivers[net]
        cell, connections = instances[name]
        if cell.startswith("ICG"):
            return re.sub(r"\.u_icg$", "", name)
        if "A" not in connections:
            raise BranchError(f"the clock of {register} passes {name} ({cell}), which is no buffer or gate")
        net = connections["A"]
    raise BranchError(f"the clock of {register} never ends")


def read_endpoints(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or any(key not in rows[0] for key in ("endpoint", "startpoint", "slack_ps")):
        raise BranchError(f"{path} is no endpoints table")
    return {row["endpoint"]: row for row in rows}


# Kind of a path: where it is launched (a write gate, another gate, root, a port) and whether it is captured
# in the launching branch, at a scan input or a data pin.
def path_kind(row, instances, drivers):
    start = row["startpoint"].rsplit("/", 1)[0]
    if start not in instances:
        launch = "port"
    elif instances[start][0] == "pbuf_partition":
        launch = "partition"
    else:
        launch = branch(start, instances, drivers)
    end = row["endpoint"]
    if end.startswith("u_part_"):
        capture, pin = "partition", "data"
    elif "/" not in end:
        capture, pin = "port", "data"
    else:
        register, name = end.rsplit("/", 1)
        capture, pin = branch(register, instances, drivers), "scan" if name == "SI" else "data"
    source = "write_gate" if launch.endswith(".u_write_gate") else launch if launch in ("root", "port", "partition") else "other_gate"
    return source, "same" if launch == capture else "other", pin


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's sign-off netlist")
    parser.add_argument("--grt", required=True, help="endpoints.tsv of the global-route session")
    parser.add_argument("--signoff", required=True, help="endpoints.tsv of the sign-off session")
    parser.add_argument("--layout", required=True, help="name of the layout in the table")
    parser.add_argument("--below", type=float, default=40.0, help="endpoints under this slack at global route")
    parser.add_argument("--low", type=float, default=16.0)
    parser.add_argument("--high", type=float, default=22.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        instances, drivers = read_netlist(args.netlist, "moab_pbuf")
        grt, signoff = read_endpoints(args.grt), read_endpoints(args.signoff)
        if set(grt) != set(signoff):
            raise BranchError(f"the endpoints differ: {len(set(grt) ^ set(signoff))} in one table alone")
        kinds = {}
        for end, row in grt.items():
            slack = float(row["slack_ps"])
            if slack >= args.below:
                continue
            fall = slack - float(signoff[end]["slack_ps"])
            kinds.setdefault(path_kind(row, instances, drivers), []).append((fall, end, slack))
    except (BranchError, OSError, KeyError, ValueError) as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2
    rows = []
    for (source, capture, pin), values in kinds.items():
        worst = max(values)
        window = sum(1 for value in values if args.low <= value[2] < args.high)
        rows.append([args.layout, source, capture, pin, len(values), f"{worst[0]:.1f}",
                     f"{percentile([value[0] for value in values], 0.99):.1f}", window, worst[1]])
    rows.sort(key=lambda row: -float(row[5]))
    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["layout", "launch", "capture_branch", "pin", f"endpoints_below_{args.below:g}_ps",
                         "largest_fall_ps", "fall_p99_ps", f"grt_slack_{args.low:g}_to_{args.high:g}_ps",
                         "largest_fall_endpoint"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
