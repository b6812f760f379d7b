#!/usr/bin/env python3
import argparse
import csv
import math
import sys

CLASSES = [
    "lanes",
    "write",
    "read_request",
    "read_return",
    "spine",
    "register_port",
    "scan_test",
    "lanes_out",
    "partition_reset",
]

# Margins of the layout on top of the constraints' 8 ps, in ps
REPAIR_MARGIN = 15.0
PARTITION_CAPTURE_MARGIN = 25.0

# The partition alone: its classes, and its repairs in the order of the flow with their hold margins
PARTITION_CLASSES = [
    "lanes",
    "write",
    "read_request",
    "reset",
    "sram_inputs",
    "outputs",
    "internal",
    "scan_test",
]
PARTITION_KINDS = ["register", "sram", "scan", "clock_gate", "output"]
PARTITION_REPAIRS = [("tree", "4_cts", 10.0), ("global_route", "5_1_grt", 10.0), ("routed", "5_2_route", 16.0)]


class TableError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            rows = list(reader)
            header = reader.fieldnames or []
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    missing = [column for column in columns if column not in header]
    if missing:
        raise TableError(f"{path} lacks the columns {', '.join(missing)}")
    if not rows:
        raise TableError(f"{path} has no rows")
    for line, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise TableError(f"{path}:{line}: the row has not as many fields as the header")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise TableError(f"{path}: {column} is '{row[column]}' for {row.get('endpoint') or row.get('buffer')}")


def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        for row in rows:
            writer.writerow(["" if value is None else f"{value:.1f}" if isinstance(value, float) else value
                             for value in row])


# nearest rank: the smallest value with at least share of the values at or below it
def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def partition_pin(name):
    return name.startswith("u_part_") and name.count("/") == 1


# CLASSES OF THE HOLD BUFFERS
def classes(args):
    columns = ["buffer", "cell", "fanout_groups", "startpoint", "endpoint", "slack_ps", "class"]
    assigned = {row["buffer"]: row for row in read_table(args.assigned, columns)}
    for row in assigned.values():
        if row["class"] not in CLASSES:
            raise TableError(f"{args.assigned}: {row['buffer']} has the class '{row['class']}'")
    sessions = {}
    for label, path in [("slow", args.assigned_slow), ("func", args.func), ("scan_shift", args.scan_shift)]:
        if path:
            sessions[label] = {row["buffer"]: row for row in read_table(path, columns)}
            if set(sessions[label]) != set(assigned):
                raise TableError(f"{path} traces other buffers than {args.assigned}")

    rows = []
    for name in CLASSES:
        members = [buffer for buffer, row in assigned.items() if row["class"] == name]
        if not members:
            rows.append([name, 0, 0, None, None, None, None, None, None])
            continue
        mixed = sum(1 for buffer in members if "," in assigned[buffer]["fanout_groups"])
        layout_fast = min(number(assigned[buffer], "slack_ps", args.assigned) for buffer in members)
        layout_slow = None
        if "slow" in sessions:
            layout_slow = min(number(sessions["slow"][buffer], "slack_ps", args.assigned_slow) for buffer in members)
        worst = {}
        for label in ("func", "scan_shift"):
            timed = [number(sessions[label][buffer], "slack_ps", label) for buffer in members
                     if label in sessions and sessions[label][buffer]["class"] != "none"]
            worst[label] = min(timed) if timed else None
        scan_worse = None
        if "func" in sessions and "scan_shift" in sessions:
            scan_worse = 0
            for buffer in members:
                shift, func = sessions["scan_shift"][buffer], sessions["func"][buffer]
                if shift["class"] == "none":
                    continue
                if func["class"] == "none" or float(shift["slack_ps"]) < float(func["slack_ps"]) - 0.05:
                    scan_worse += 1
        no_func_path = None
        if "func" in sessions:
            no_func_path = sum(1 for buffer in members if sessions["func"][buffer]["class"] == "none")
        rows.append([name, len(members), mixed, layout_fast, layout_slow, worst.get("func"), worst.get("scan_shift"),
                     scan_worse, no_func_path])
    totals = [None if all(row[column] is None for row in rows) else sum(row[column] or 0 for row in rows)
              for column in (7, 8)]
    rows.append(["all", len(assigned), sum(row[2] for row in rows), None, None, None, None, *totals])
    write_table(args.output, ["class", "hold_buffers", "fanout_of_several_kinds", "layout_fast_worst_ps",
                              "layout_slow_worst_ps", "signoff_func_worst_ps", "signoff_scan_shift_worst_ps",
                              "scan_shift_worse", "no_func_path"], rows)

    if args.view_paths and args.flat_paths:
        decomposition(args, assigned)


# DECOMPOSITION OF THE REQUIRED HOLD
# Each class's representative path as sign-off reads it (partitions through their views) and flat. The
# required hold is counted from the launching clock edge as it arrives at the launching register.
def decomposition(args, assigned):
    columns = ["class", "buffer", "startpoint", "endpoint", "slack_ps", "launch_ps", "capture_ps", "crpr_ps",
               "check_ps", "uncertainty_ps", "arrival_ps", "launch_top_ps", "capture_top_ps", "inside_data_ps",
               "hold_buffers", "hold_buffer_delay_ps", "underated_slack_ps", "underated_launch_ps",
               "underated_capture_ps", "underated_crpr_ps"]
    view = {row["class"]: row for row in read_table(args.view_paths, columns)}
    flat = {row["class"]: row for row in read_table(args.flat_paths, columns)}
    router = {}
    if args.router_endpoints and args.signoff_endpoints:
        signoff = {row["endpoint"]: number(row, "slack_ps", args.signoff_endpoints)
                   for row in read_table(args.signoff_endpoints, ["endpoint", "slack_ps"])}
        for row in read_table(args.router_endpoints, ["endpoint", "slack_ps"]):
            if row["endpoint"] in signoff:
                router[row["endpoint"]] = number(row, "slack_ps", args.router_endpoints) - signoff[row["endpoint"]]
    rows = []
    for name in CLASSES:
        if name not in view:
            continue
        if name not in flat:
            raise TableError(f"{args.flat_paths} has no path of the class {name}")
        v, f = view[name], flat[name]
        if v["buffer"] not in assigned:
            raise TableError(f"{args.view_paths}: {v['buffer']} is not in {args.assigned}")
        value = {key: number(f, key, args.flat_paths) for key in columns[4:]}
        launch, capture = value["launch_ps"], value["capture_ps"]
        skew = value["underated_capture_ps"] - value["underated_launch_ps"]
        inside = (value["capture_ps"] - value["capture_top_ps"]) - (value["launch_ps"] - value["launch_top_ps"])
        derate = (capture + value["crpr_ps"] - launch) - (value["underated_capture_ps"] + value["underated_crpr_ps"]
                                                        - value["underated_launch_ps"])
        required = capture + value["crpr_ps"] + value["uncertainty_ps"] + value["check_ps"] - launch
        view_slack = number(v, "slack_ps", args.view_paths)
        partition_capture = partition_pin(v["endpoint"])
        extra = REPAIR_MARGIN + (PARTITION_CAPTURE_MARGIN if partition_capture else 0.0)
        timer = router.get(v["endpoint"])
        layout_slack = number(assigned[v["buffer"]], "slack_ps", args.assigned)
        rows.append([name, v["startpoint"], v["endpoint"], layout_slack, view_slack, value["slack_ps"],
                     view_slack - value["slack_ps"],
                     required, value["uncertainty_ps"], extra, skew, inside, derate, value["check_ps"],
                     value["inside_data_ps"], value["arrival_ps"] - launch, int(value["hold_buffers"]),
                     value["hold_buffer_delay_ps"], timer])
    write_table(args.decomposition, ["class", "startpoint", "endpoint", "layout_slack_ps", "signoff_slack_ps",
                                     "flat_slack_ps",
                                     "view_error_ps", "flat_required_ps", "uncertainty_ps", "layout_margin_ps",
                                     "skew_ps", "skew_inside_partition_ps", "clock_derate_ps", "check_ps",
                                     "data_inside_partition_ps", "data_path_ps", "hold_buffers_on_path",
                                     "hold_buffer_delay_ps", "router_less_signoff_ps"], rows)


# COMPONENTS OVER EVERY BUFFER OF A CLASS
# The same parts as for the representative paths, for the worst path through each buffer, read flat, with
# the view's error from a session of the same timer with the partitions through their views.
COMPONENTS = ["uncertainty", "layout_margin", "skew", "clock_derate", "check", "view_error"]


def path_components(row, path, view_slack):
    value = {key: number(row, key, path) for key in
             ("slack_ps", "launch_ps", "capture_ps", "crpr_ps", "check_ps", "uncertainty_ps", "inside_data_ps",
              "underated_launch_ps", "underated_capture_ps", "underated_crpr_ps")}
    partition_capture = row["capture_pin"].startswith("u_part_")
    return {
        "uncertainty": value["uncertainty_ps"],
        "layout_margin": REPAIR_MARGIN + (PARTITION_CAPTURE_MARGIN if partition_capture else 0.0),
        "skew": value["underated_capture_ps"] - value["underated_launch_ps"],
        "clock_derate": (value["capture_ps"] + value["crpr_ps"] - value["launch_ps"])
        - (value["underated_capture_ps"] + value["underated_crpr_ps"] - value["underated_launch_ps"]),
        "check": value["check_ps"],
        "view_error": view_slack - value["slack_ps"],
        "inside_data": value["inside_data_ps"],
        "slack": value["slack_ps"],
    }


def components(args):
    assigned = {row["buffer"]: row["class"]
                for row in read_table(args.assigned, ["buffer", "class"])}
    view = {row["buffer"]: row for row in read_table(args.view, ["buffer", "slack_ps", "class"])}
    members = {}
    for row in read_table(args.flat, ["class", "buffer", "capture_pin", "slack_ps"]):
        buffer = row["buffer"]
        if buffer not in assigned or buffer not in view:
            raise TableError(f"{args.flat}: {buffer} is not in {args.assigned} and {args.view}")
        parts = path_components(row, args.flat, number(view[buffer], "slack_ps", args.view))
        members.setdefault(assigned[buffer], []).append(parts)
    rows = []
    for name in CLASSES:
        if name not in members:
            continue
        paths = members[name]
        row = [name, len(paths)]
        for key in COMPONENTS + ["inside_data", "slack"]:
            values = sorted(parts[key] for parts in paths)
            row += [values[len(values) // 2], values[-1] if key != "slack" else values[0]]
        largest = {}
        for parts in paths:
            key = max(COMPONENTS, key=lambda component: parts[component])
            largest[key] = largest.get(key, 0) + 1
        row.append(" ".join(f"{key}:{count}" for key, count in sorted(largest.items(), key=lambda item: -item[1])))
        rows.append(row)
    header = ["class", "paths"]
    for key in COMPONENTS + ["inside_data"]:
        header += [f"{key}_median_ps", f"{key}_max_ps"]
    write_table(args.output, header + ["slack_median_ps", "slack_worst_ps", "largest_component"], rows)


# ERROR OF THE VIEWS AT EVERY PARTITION PIN
# The worst hold through each pin with the partitions read through their views, less the same read flat, both
# in one timer and with one reference register. A positive error is optimism of the view.
def pin_class(pin):
    copy, port = pin.split("/")
    port = port.split("[")[0]
    first, last = copy in ("u_part_0", "u_part_4"), copy in ("u_part_3", "u_part_7")
    if port in ("scan_in", "scan_out", "scan_en", "test_mode", "mbist_en", "mbist_done", "mbist_fail"):
        return "scan_test"
    if port == "pt_in":
        return "lanes" if first else "lanes_between_copies"
    if port == "pt_out":
        return "lanes_out" if last else "lanes_between_copies"
    if port.startswith("wcmd_"):
        return "write"
    if port.startswith("rcmd_"):
        return "read_request"
    if port.startswith("rret_") or port.startswith("refill_"):
        return "read_return"
    if port == "rst_n":
        return "partition_reset"
    raise TableError(f"no class for the partition pin {pin}")


def pins(args):
    columns = ["pin", "direction", "slack_ps"]
    view = {row["pin"]: row for row in read_table(args.view, columns)}
    flat = {row["pin"]: row for row in read_table(args.flat, columns)}
    if set(view) != set(flat):
        raise TableError(f"{args.view} and {args.flat} time other pins: {sorted(set(view) ^ set(flat))[:3]}")
    errors = {}
    for pin in view:
        error = number(view[pin], "slack_ps", args.view) - number(flat[pin], "slack_ps", args.flat)
        errors.setdefault(pin_class(pin), []).append((error, pin))
    rows = []
    for name in CLASSES + ["lanes_between_copies"]:
        if name not in errors:
            continue
        values = sorted(errors[name])
        rows.append([name, len(values), values[-1][0], values[-1][1], values[0][0], values[0][1],
                     sum(1 for value, pin in values if value > args.beyond)])
    write_table(args.output, ["class", "pins", "most_optimistic_ps", "most_optimistic_pin", "most_pessimistic_ps",
                              "most_pessimistic_pin", f"optimistic_beyond_{args.beyond:g}_ps"], rows)


# DRIFT FROM GLOBAL ROUTE TO SIGN-OFF
def drift(args):
    rows = []
    for layout in args.layout:
        name, _, paths = layout.partition("=")
        grt_path, _, signoff_path = paths.partition(",")
        if not (name and grt_path and signoff_path) or "," in signoff_path:
            raise TableError(f"--layout takes NAME=GRT,SIGNOFF, not {layout}")
        columns = ["endpoint", "kind", "slack_ps", "class"]
        grt = {row["endpoint"]: row for row in read_table(grt_path, columns)}
        signoff = {row["endpoint"]: row for row in read_table(signoff_path, columns)}
        if args.exclude:
            with open(args.exclude) as stream:
                left_out = {line.strip() for line in stream if line.strip()}
            grt = {end: row for end, row in grt.items() if end not in left_out}
            signoff = {end: row for end, row in signoff.items() if end not in left_out}
        if set(grt) != set(signoff):
            only_grt, only_signoff = set(grt) - set(signoff), set(signoff) - set(grt)
            raise TableError(f"{name}: the endpoints differ, {len(only_grt)} at global route alone "
                             f"(such as {sorted(only_grt)[:2]}), {len(only_signoff)} at sign-off alone "
                             f"(such as {sorted(only_signoff)[:2]})")
        groups = {"top": ("register", "port"), "top_registers": ("register",), "top_outputs": ("port",),
                  "partition_pins": ("partition",)}
        if args.partition:
            groups = {"all": tuple(PARTITION_KINDS), **{kind: (kind,) for kind in PARTITION_KINDS}}
        for group, kinds in groups.items():
            ends = [end for end, row in grt.items() if row["kind"] in kinds]
            rows.append(drift_row(name, group, ends, grt, grt_path, signoff, signoff_path, args.below))
        if args.by_class:
            for group in PARTITION_CLASSES if args.partition else CLASSES:
                ends = [end for end, row in grt.items() if row["class"] == group]
                if ends:
                    rows.append(drift_row(name, f"class:{group}", ends, grt, grt_path, signoff, signoff_path,
                                          args.below))
    below = f"below_{args.below:g}"
    write_table(args.output, ["layout", "group", "endpoints", f"endpoints_{below}_ps", f"worst_decrease_{below}_ps",
                              f"worst_decrease_{below}_endpoint", f"decrease_p99_{below}_ps", "worst_decrease_all_ps",
                              "worst_decrease_all_endpoint", "decrease_p99_all_ps", "grt_worst_ps", "signoff_worst_ps",
                              "worst_change_ps"], rows)


def drift_row(name, group, ends, grt, grt_path, signoff, signoff_path, below):
    if not ends:
        raise TableError(f"{name}: no endpoint of the group {group}")
    grt_slack = {end: number(grt[end], "slack_ps", grt_path) for end in ends}
    signoff_slack = {end: number(signoff[end], "slack_ps", signoff_path) for end in ends}
    decrease = {end: grt_slack[end] - signoff_slack[end] for end in ends}
    near = {end: value for end, value in decrease.items() if grt_slack[end] < below}
    row = [name, group, len(ends), len(near)]
    for chosen in (near, decrease):
        worst_end = max(chosen, key=chosen.get) if chosen else ""
        row += [chosen[worst_end] if chosen else None, worst_end,
                percentile(list(chosen.values()), 0.99) if chosen else None]
    grt_worst = min(grt_slack.values())
    signoff_worst = min(signoff_slack.values())
    return row + [grt_worst, signoff_worst, signoff_worst - grt_worst]


# THE PARTITION ALONE
# Each buffer takes the repair that inserted it from the stage databases that first hold it, and the class of
# its worst path over the modes read. The margin of that repair counts with the constraints' 8 ps.
def labelled(items, option):
    pairs = []
    for item in items:
        label, _, path = item.partition("=")
        if not (label and path):
            raise TableError(f"{option} takes LABEL=FILE, not {item}")
        pairs.append((label, path))
    return pairs


def repair_of_buffers(path):
    present = {}
    for row in read_table(path, ["stage", "buffer"]):
        present.setdefault(row["stage"], set()).add(row["buffer"])
    stages = [stage for _, stage, _ in PARTITION_REPAIRS]
    if any(stage not in present for stage in stages):
        raise TableError(f"{path} lacks one of the stages {', '.join(stages)}")
    repair, seen = {}, set()
    for name, stage, _ in PARTITION_REPAIRS:
        gone = seen - present[stage]
        if gone:
            raise TableError(f"{path}: {len(gone)} buffers of an earlier repair are missing at {stage}, "
                             f"such as {sorted(gone)[0]}")
        for buffer in present[stage] - seen:
            repair[buffer] = name
        seen = present[stage]
    for stage, names in present.items():
        if stage not in stages and names != seen:
            raise TableError(f"{path}: {stage} holds other hold buffers than {stages[-1]}")
    return repair


# A buffer that no mode times, such as one after a port that every mode holds constant, takes its class from
# the fallback session, which times the layout's own constraints.
def worst_over_modes(sessions, repair, fallback):
    columns = ["buffer", "startpoint", "endpoint", "slack_ps", "class", "fanout_groups"]
    modes = {label: {row["buffer"]: row for row in read_table(path, columns)} for label, path in sessions}
    spare = {}
    if fallback:
        label, path = labelled([fallback], "--fallback")[0]
        spare = {row["buffer"]: (label, row) for row in read_table(path, columns) if row["class"] != "none"}
        for buffer, (_, row) in spare.items():
            if row["class"] not in PARTITION_CLASSES:
                raise TableError(f"{label}: {buffer} has the class '{row['class']}'")
    worst = {}
    for buffer in repair:
        best = None
        for label, rows in modes.items():
            if buffer not in rows:
                raise TableError(f"the {label} session did not trace {buffer}")
            row = rows[buffer]
            if row["class"] == "none":
                continue
            if row["class"] not in PARTITION_CLASSES:
                raise TableError(f"{label}: {buffer} has the class '{row['class']}'")
            if best is None or number(row, "slack_ps", label) < number(best[1], "slack_ps", best[0]):
                best = (label, row)
        if best is None and buffer in spare:
            best = spare[buffer]
        if best is None:
            raise TableError(f"{buffer} lies on no timed hold path in any mode")
        worst[buffer] = best
    extra = set().union(*(set(rows) for rows in modes.values())) - set(repair)
    if extra:
        raise TableError(f"the sessions trace hold buffers that no stage holds, such as {sorted(extra)[0]}")
    return modes, worst


def partition_classes(args):
    repair = repair_of_buffers(args.stages)
    modes, worst = worst_over_modes(labelled(args.mode, "--mode"), repair, args.fallback)
    fallback_label = labelled([args.fallback], "--fallback")[0][0] if args.fallback else None
    rows, assigned = [], []
    for buffer in sorted(worst):
        label, row = worst[buffer]
        assigned.append([buffer, repair[buffer], row["class"], label, float(row["slack_ps"]), row["startpoint"],
                         row["endpoint"], row["fanout_groups"]])
    write_table(args.assigned, ["buffer", "repair", "class", "worst_mode", "slack_ps", "startpoint", "endpoint",
                                "fanout_groups"], assigned)
    labels = list(modes)
    for name in PARTITION_CLASSES + ["all"]:
        members = [row for row in assigned if name in ("all", row[2])]
        counts = [sum(1 for row in members if row[1] == repair_name) for repair_name, _, _ in PARTITION_REPAIRS]
        line = [name, len(members), *counts]
        for label in labels:
            timed = [float(modes[label][row[0]]["slack_ps"]) for row in members
                     if modes[label][row[0]]["class"] != "none"]
            line += [min(timed) if timed else None, len(members) - len(timed)]
        line.append(sum(1 for row in members if "," in row[7]))
        if fallback_label:
            line.append(sum(1 for row in members if row[3] == fallback_label))
        rows.append(line)
    header = ["class", "hold_buffers"] + [f"{name}_repair" for name, _, _ in PARTITION_REPAIRS]
    for label in labels:
        header += [f"{label}_worst_ps", f"{label}_untimed"]
    header.append("fanout_of_several_kinds")
    if fallback_label:
        header.append(f"classed_by_{fallback_label}")
    write_table(args.output, header, rows)


# Parts of the required hold of each buffer's worst path, from paths.tsv of the mode that gives it, counted
# from the launching clock edge at the launching register, or at the reference register for an input. A
# buffer classed by the fallback session takes its path from that session's paths.tsv.
PART_KEYS = ["uncertainty", "margin", "skew", "clock_derate", "check", "input_delay", "required", "hold_buffers",
             "hold_buffer_delay", "slack"]


# the number of hold buffers on the path is a count, not a time
def part_column(key, statistic=""):
    name = f"{key}_{statistic}" if statistic else key
    return name if key == "hold_buffers" else f"{name}_ps"


def partition_parts(args):
    columns = ["buffer", "repair", "class", "worst_mode"]
    assigned = {row["buffer"]: row for row in read_table(args.assigned, columns)}
    paths = {}
    for label, path in labelled(args.paths + ([args.fallback] if args.fallback else []), "--paths"):
        if label in paths:
            raise TableError(f"two tables of paths for {label}")
        paths[label] = {row["buffer"]: row for row in read_table(path, ["buffer", "slack_ps", "start_ps"])}
    margin = {name: value for name, _, value in PARTITION_REPAIRS}
    members, per_buffer = {}, []
    for buffer, row in sorted(assigned.items()):
        mode = row["worst_mode"]
        if mode not in paths:
            raise TableError(f"{buffer} takes its class from {mode}, and no paths of {mode} are given")
        if buffer not in paths[mode]:
            raise TableError(f"no path of {buffer} in {mode}")
        path = paths[mode][buffer]
        value = {key: number(path, key, mode) for key in
                 ("slack_ps", "launch_ps", "capture_ps", "crpr_ps", "check_ps", "uncertainty_ps", "start_ps",
                  "underated_launch_ps", "underated_capture_ps", "underated_crpr_ps", "hold_buffers",
                  "hold_buffer_delay_ps")}
        skew = value["underated_capture_ps"] - value["underated_launch_ps"]
        derate = (value["capture_ps"] + value["crpr_ps"] - value["launch_ps"]) - (
            value["underated_capture_ps"] + value["underated_crpr_ps"] - value["underated_launch_ps"])
        port_start = "/" not in path["startpoint"]
        parts = {
            "uncertainty": value["uncertainty_ps"],
            "margin": margin[row["repair"]],
            "skew": skew,
            "clock_derate": derate,
            "check": value["check_ps"],
            "input_delay": value["start_ps"] - value["launch_ps"] if port_start else 0.0,
            "hold_buffers": value["hold_buffers"],
            "hold_buffer_delay": value["hold_buffer_delay_ps"],
            "slack": value["slack_ps"],
        }
        parts["required"] = (parts["uncertainty"] + parts["margin"] + skew + derate + parts["check"]
                             - parts["input_delay"])
        parts["buffer"], parts["mode"], parts["repair"] = buffer, mode, row["repair"]
        parts["startpoint"], parts["endpoint"] = path["startpoint"], path["endpoint"]
        members.setdefault(row["class"], []).append(parts)
        per_buffer.append([buffer, row["class"], row["repair"], mode] + [parts[key] for key in PART_KEYS])
    write_table(args.per_buffer, ["buffer", "class", "repair", "mode"] + [part_column(key) for key in PART_KEYS],
                per_buffer)
    rows = []
    for name in PARTITION_CLASSES:
        if name not in members:
            continue
        line = [name, len(members[name])]
        for key in PART_KEYS:
            values = sorted(parts[key] for parts in members[name])
            line += [values[len(values) // 2], values[0] if key == "slack" else values[-1]]
        rows.append(line)
    header = ["class", "paths"]
    for key in PART_KEYS:
        statistic = "worst" if key == "slack" else "max"
        header += [part_column(key, "median"), part_column(key, statistic)]
    write_table(args.output, header, rows)

    # the worst path of each class
    rows = []
    for name in PARTITION_CLASSES:
        if name in members:
            worst = min(members[name], key=lambda parts: parts["slack"])
            rows.append([name, worst["buffer"], worst["repair"], worst["mode"], worst["startpoint"], worst["endpoint"]]
                        + [worst[key] for key in PART_KEYS])
    write_table(args.worst, ["class", "buffer", "repair", "mode", "startpoint", "endpoint"]
                + [part_column(key) for key in PART_KEYS], rows)


# Buffers of each repair whose every fanout endpoint met the repair's margin before it ran, in each mode read
# on the database written just before the repair. An endpoint that a mode does not time meets it there.
def partition_needed(args):
    assigned = {row["buffer"]: row for row in read_table(args.assigned, ["buffer", "repair", "class"])}
    fanout = {}
    for path in args.fanout:
        for row in read_table(path, ["buffer", "endpoint"]):
            fanout.setdefault(row["buffer"], set()).add(row["endpoint"])
    missing = set(assigned) - set(fanout)
    if missing:
        raise TableError(f"no fanout for {len(missing)} buffers, such as {sorted(missing)[0]}")
    before = {}
    for item in args.before:
        key, _, path = item.partition("=")
        repair, _, mode = key.partition(":")
        if not (repair and mode and path):
            raise TableError(f"--before takes REPAIR:MODE=FILE, not {item}")
        before.setdefault(repair, {})[mode] = {row["endpoint"]: number(row, "slack_ps", path)
                                               for row in read_table(path, ["endpoint", "slack_ps"])}
    modes = args.modes.split(",")
    rows = []
    for name, _, margin in PARTITION_REPAIRS:
        if name not in before or any(mode not in before[name] for mode in modes):
            raise TableError(f"--before lacks a mode of the {name} repair")
        for group in PARTITION_CLASSES + ["all"]:
            buffers = [buffer for buffer, row in assigned.items()
                       if row["repair"] == name and group in ("all", row["class"])]
            if not buffers:
                continue
            met = {}
            below = {mode: set() for mode in modes}
            for mode in modes:
                slack = before[name][mode]
                met[mode] = {buffer for buffer in buffers
                             if all(slack.get(end, math.inf) >= margin for end in fanout[buffer])}
                for buffer in buffers:
                    below[mode].update(end for end in fanout[buffer] if slack.get(end, math.inf) < margin)
            every = set.intersection(*met.values())
            line = [name, group, margin, len(buffers), *[len(met[mode]) for mode in modes], len(every)]
            if len(modes) > 1:
                only_last = set.intersection(*(met[mode] for mode in modes[:-1])) - met[modes[-1]]
                line.append(len(only_last))
            rows.append(line + [len(below[mode]) for mode in modes])
    header = ["repair", "class", "margin_ps", "hold_buffers", *[f"met_{mode}" for mode in modes], "met_every_mode"]
    if len(modes) > 1:
        header.append(f"met_but_{modes[-1]}")
    write_table(args.output, header + [f"endpoints_below_{mode}" for mode in modes], rows)


# The copies in context: each endpoint inside a copy, flat, against the same endpoint of the partition alone.
def partition_context(args):
    # The partition's output ports end no path inside a copy.
    alone = {row["endpoint"]: row for row in read_table(args.alone, ["endpoint", "kind", "slack_ps"])
             if "/" in row["endpoint"]}
    copies = {}
    for row in read_table(args.flat, ["endpoint", "kind", "slack_ps"]):
        if not row["endpoint"].startswith("u_part_"):
            continue
        copy, _, inside = row["endpoint"].partition("/")
        if inside not in alone:
            raise TableError(f"{args.flat}: {row['endpoint']} is no endpoint of the partition alone")
        copies.setdefault(copy, {})[inside] = number(row, "slack_ps", args.flat)
    rows = []
    for copy in sorted(copies) + ["all"]:
        ends = copies[copy] if copy != "all" else None
        pairs = []
        for name, values in copies.items():
            if copy in ("all", name):
                pairs += [(number(alone[end], "slack_ps", args.alone) - slack, f"{name}/{end}",
                           number(alone[end], "slack_ps", args.alone)) for end, slack in values.items()]
        for label, chosen in (("all", pairs), (f"below_{args.below:g}", [p for p in pairs if p[2] < args.below])):
            if not chosen:
                rows.append([copy, label, 0, None, "", None, None])
                continue
            worst = max(chosen)
            rows.append([copy, label, len(chosen), worst[0], worst[1], percentile([p[0] for p in chosen], 0.99),
                         min(p[2] - p[0] for p in chosen)])
        if ends is not None and len(ends) != len(alone):
            missing = sorted(set(alone) - set(ends))
            raise TableError(f"{copy} lacks {len(missing)} endpoints of the partition alone, such as {missing[0]}")
    write_table(args.output, ["copy", "endpoints", "count", "largest_loss_ps", "largest_loss_endpoint",
                              "loss_p99_ps", "worst_flat_slack_ps"], rows)

    # inputs: arrival after the copy's own reference register, in context against the constraints' budget
    columns = ["pin", "copy", "port", "offset_ps", "slack_ps"]
    own = {row["pin"]: row for row in read_table(args.alone_inputs, columns)}
    groups = {}
    for row in read_table(args.flat_inputs, columns):
        port = row["pin"].split("/", 1)[1]
        if port not in own:
            raise TableError(f"{args.flat_inputs}: {row['pin']} is no input of the partition alone")
        base = row["port"]
        group = ("lanes" if base == "pt_in" else "write" if base.startswith("wcmd_") else
                 "read_request" if base.startswith("rcmd_") else "reset" if base == "rst_n" else "scan_test")
        groups.setdefault((group, row["copy"]), []).append(
            (number(row, "offset_ps", args.flat_inputs), number(own[port], "offset_ps", args.alone_inputs),
             number(row, "slack_ps", args.flat_inputs), number(own[port], "slack_ps", args.alone_inputs)))
    rows = []
    for (group, copy), values in sorted(groups.items()):
        flat_offsets = sorted(value[0] for value in values)
        own_offsets = sorted(value[1] for value in values)
        gain = sorted(value[2] - value[3] for value in values)
        rows.append([group, copy, len(values), own_offsets[0], own_offsets[len(own_offsets) // 2], flat_offsets[0],
                     flat_offsets[len(flat_offsets) // 2], min(value[3] for value in values),
                     min(value[2] for value in values), gain[0], gain[len(gain) // 2]])
    write_table(args.inputs_output, ["class", "copy", "pins", "alone_offset_min_ps", "alone_offset_median_ps",
                                     "flat_offset_min_ps", "flat_offset_median_ps", "alone_slack_worst_ps",
                                     "flat_slack_worst_ps", "flat_less_alone_min_ps",
                                     "flat_less_alone_median_ps"], rows)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by class, and hold slack from global route to sign-off, "
                                     "from the tables of hold_buffer_classes.tcl.")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("classes", help="hold buffers by class, and each class's representative path")
    table.add_argument("--assigned", required=True, help="buffers.tsv of the session that assigned the classes")
    table.add_argument("--assigned-slow", help="buffers.tsv of the same at the slow corner")
    table.add_argument("--func", help="buffers.tsv of the sign-off session in func")
    table.add_argument("--scan-shift", help="buffers.tsv of the sign-off session in scan_shift")
    table.add_argument("--view-paths", help="paths.tsv of the sign-off session")
    table.add_argument("--flat-paths", help="paths.tsv of the flat session")
    table.add_argument("--router-endpoints", help="endpoints.tsv of the router on the final layout")
    table.add_argument("--signoff-endpoints", help="endpoints.tsv of the sign-off session")
    table.add_argument("--output", required=True)
    table.add_argument("--decomposition", help="table of the representative paths")
    table.set_defaults(run=classes)

    parts = commands.add_parser("components", help="parts of the required hold over every buffer of a class")
    parts.add_argument("--assigned", required=True, help="buffers.tsv of the session that assigned the classes")
    parts.add_argument("--view", required=True, help="buffers.tsv with the partitions through their views")
    parts.add_argument("--flat", required=True, help="paths.tsv of the flat session for every buffer")
    parts.add_argument("--output", required=True)
    parts.set_defaults(run=components)

    error = commands.add_parser("pins", help="error of the views at every partition pin")
    error.add_argument("--view", required=True, help="pins.tsv with the partitions through their views")
    error.add_argument("--flat", required=True, help="pins.tsv of the flat session")
    error.add_argument("--beyond", type=float, default=5.0)
    error.add_argument("--output", required=True)
    error.set_defaults(run=pins)

    change = commands.add_parser("drift", help="hold slack at global route against sign-off")
    change.add_argument("--layout", action="append", required=True, help="NAME=GRT_ENDPOINTS,SIGNOFF_ENDPOINTS")
    change.add_argument("--below", type=float, default=40.0, help="global route slack under which endpoints count")
    change.add_argument("--by-class", action="store_true", help="a row for each class of endpoint too")
    change.add_argument("--partition", action="store_true", help="endpoints of the partition alone, by kind")
    change.add_argument("--exclude", help="file of endpoints to leave out, one a line")
    change.add_argument("--output", required=True)
    change.set_defaults(run=drift)

    part = commands.add_parser("partition-classes", help="the partition's hold buffers by repair and class")
    part.add_argument("--stages", required=True, help="table of stage and hold buffer of the stage databases")
    part.add_argument("--mode", action="append", required=True, help="MODE=buffers.tsv of a session of the partition")
    part.add_argument("--fallback", help="LABEL=buffers.tsv of a session with the layout's own constraints")
    part.add_argument("--assigned", required=True, help="table of each buffer's repair and class, written")
    part.add_argument("--output", required=True)
    part.set_defaults(run=partition_classes)

    part = commands.add_parser("partition-parts", help="parts of the required hold by class in the partition")
    part.add_argument("--assigned", required=True, help="table of partition-classes")
    part.add_argument("--paths", action="append", required=True, help="MODE=paths.tsv of a session of the partition")
    part.add_argument("--fallback", help="LABEL=paths.tsv of the fallback session of partition-classes")
    part.add_argument("--per-buffer", required=True)
    part.add_argument("--worst", required=True, help="table of the worst path of each class")
    part.add_argument("--output", required=True)
    part.set_defaults(run=partition_parts)

    part = commands.add_parser("partition-needed", help="buffers of each repair on endpoints that met its margin")
    part.add_argument("--assigned", required=True, help="table of partition-classes")
    part.add_argument("--fanout", action="append", required=True, help="fanout.tsv of a session")
    part.add_argument("--before", action="append", required=True, help="REPAIR:MODE=endpoints.tsv before the repair")
    part.add_argument("--modes", default="func,scan_shift,mbist", help="modes in order, the last one apart")
    part.add_argument("--output", required=True)
    part.set_defaults(run=partition_needed)

    part = commands.add_parser("partition-context", help="the copies in flat timing against the partition alone")
    part.add_argument("--alone", required=True, help="endpoints.tsv of the partition alone")
    part.add_argument("--flat", required=True, help="endpoints.tsv of the flat session")
    part.add_argument("--alone-inputs", required=True, help="inputs.tsv of the partition alone")
    part.add_argument("--flat-inputs", required=True, help="inputs.tsv of the flat session")
    part.add_argument("--below", type=float, default=40.0)
    part.add_argument("--output", required=True)
    part.add_argument("--inputs-output", required=True)
    part.set_defaults(run=partition_context)

    args = parser.parse_args()
    if args.command == "classes" and bool(args.view_paths) != bool(args.flat_paths):
        parser.error("--view-paths and --flat-paths go together")
    if args.command == "classes" and args.view_paths and not args.decomposition:
        parser.error("--view-paths needs --decomposition")
    try:
        args.run(args)
    except TableError as error:
        print(f"hold_buffer_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
