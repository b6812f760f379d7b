#!/usr/bin/env python3
"""Place each marker of the top's failed DRC rules on the pins of the black-box macros inside the partition copies."""
import argparse
import json
import pathlib
import re
import sys

TOLERANCE_UM = 0.001


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


# LEF AND DEF
def read_lef(path):
    """{macro: (width, height, {layer: [rects]})} with rects in um, from the macro's origin."""
    macros = {}
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not size:
            cannot_run(f"{path}: macro {name} has no SIZE")
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
        dx, dy = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins.setdefault(layer, []).append((x0 + dx, y0 + dy, x1 + dx, y1 + dy))
        macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_def(path):
    """(units, die (x0, y0, x1, y1) in um, [(instance, master, x, y, orient)] in um)."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        cannot_run(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)) / scale,
                               int(place.group(2)) / scale, place.group(3)))
    return [int(value) / scale for value in die.groups()], components


# ORIENTATION
def to_local(x, y, place_x, place_y, orient, width, height):
    """A point of the parent in the placed child's own coordinates."""
    u, v = x - place_x, y - place_y
    if orient == "N":
        return u, v
    if orient == "S":
        return width - u, height - v
    if orient == "FN":
        return width - u, v
    if orient == "FS":
        return u, height - v
    cannot_run(f"orientation {orient} is not handled")


def inside(point, rect):
    x, y = point
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and
            rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("--block", required=True, help="MASTER=DEF of the hardened block")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True, help="LEF of the black-box macros")
    parser.add_argument("--figures", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        drc = json.loads((arguments.signoff / "report.json").read_text())["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"{arguments.signoff}/report.json has no drc result ({error})")
    rules = sorted(item["name"][len("rule/"):] for item in drc.get("items", [])
                   if item["name"].startswith("rule/") and item["status"] == "fail")
    if not rules:
        cannot_run("the drc check failed no rule")

    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(path))
    master, _, block_def = arguments.block.partition("=")
    (block_x0, block_y0, block_x1, block_y1), block_components = read_def(pathlib.Path(block_def))
    _, top_components = read_def(arguments.top_def)
    copies = [one for one in top_components if one[1] == master]
    nested = [one for one in block_components if one[1] in macros]
    if not copies or not nested:
        cannot_run(f"no copy of {master} in the top, or no macro of the LEFs inside it")
    block_width, block_height = block_x1 - block_x0, block_y1 - block_y0

    markers = {rule: [] for rule in rules}
    for number, line in enumerate((arguments.signoff / "drc" / "violations.txt").read_text().splitlines(), 1):
        words = line.split()
        try:
            box = tuple(map(float, words[-4:]))
        except ValueError:
            cannot_run(f"violations.txt:{number} has no coordinates: {line!r}")
        if len(words) >= 5 and " ".join(words[:-4]) in markers:
            markers[" ".join(words[:-4])].append(box)

    failed = 0
    results = []
    for rule in rules:
        layer = rule.split(".")[0]
        off = []
        for box in markers[rule]:
            ends = [(box[0], box[1]), (box[2], box[3])]
            placed = False
            for _, _, copy_x, copy_y, copy_orient in copies:
                local = [to_local(x, y, copy_x, copy_y, copy_orient, block_width, block_height) for x, y in ends]
                if not all(inside(point, (0, 0, block_width, block_height)) for point in local):
                    continue
                for _, macro, macro_x, macro_y, macro_orient in nested:
                    width, height, pins = macros[macro]
                    own = [to_local(x + block_x0, y + block_y0, macro_x, macro_y, macro_orient, width, height)
                           for x, y in local]
                    if any(all(inside(point, rect) for point in own) for rect in pins.get(layer, [])):
                        placed = True
                        break
                break
            if not placed:
                off.append(box)
        if not markers[rule]:
            cannot_run(f"violations.txt holds no marker of {rule}")
        status = "FAIL" if off else "pass"
        failed += len(off)
        print(f"{status}  {rule}: {len(markers[rule]) - len(off)} of {len(markers[rule])} markers lie on {layer} pins "
              f"of {', '.join(sorted({one[1] for one in nested}))} inside {master}")
        for box in off[:5]:
            print(f"    off a pin: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        results.append((rule, len(markers[rule]), len(off)))
    if arguments.figures:
        with open(arguments.figures, "w") as figures:
            figures.write("rule\tmarkers\toff_pins\tverdict\n")
            for rule, total, off in results:
                figures.write(f"{rule}\t{total}\t{off}\t{'fail' if off else 'pass'}\n")
    print("FAIL nested pin markers" if failed else "PASS nested pin markers")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
