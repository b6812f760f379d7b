#!/usr/bin/env python3
import argparse
import re
import sys


def macro_pins(lines):
    """{pin: (use, {layer: shape count})} of every PIN in the file"""
    pins = {}
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pins[name] = ["SIGNAL", {}]
        elif name is not None and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name is not None and words[0] == "USE":
            pins[name][0] = words[1]
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] in ("RECT", "POLYGON"):
            pins[name][1][layer] = pins[name][1].get(layer, 0) + 1
    return pins


def trim_obstructions(lines, layers):
    """The lines with the OBS shapes on the given layers left out, and the count of shapes dropped"""
    kept = []
    dropped = 0
    inside = False
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
            skipping = False
        elif inside and words[:1] == ["LAYER"]:
            skipping = words[1] in layers
        elif inside and skipping and words[:1] in (["RECT"], ["POLYGON"]):
            dropped += 1
            continue
        if inside and skipping and words[:1] == ["LAYER"]:
            continue
        kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(
        description="Check the supply pins of a LEF abstract on the top grid layers and clear those layers of obstructions.")
    parser.add_argument("abstract", help="LEF written by the router")
    parser.add_argument("output", help="LEF for the hand-off")
    parser.add_argument("--layer", action="append", required=True, help="grid layer that the supply pins must cover")
    parser.add_argument("--net", action="append", required=True, help="supply pin, such as VDD")
    arguments = parser.parse_args()

    try:
        with open(arguments.abstract) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {arguments.abstract}: {error}")
    if not any(re.match(r"\s*MACRO\s", line) for line in lines):
        sys.exit(f"{arguments.abstract} holds no MACRO")

    pins = macro_pins(lines)
    missing = []
    for net in arguments.net:
        if net not in pins:
            missing.append(f"{net} has no pin")
            continue
        use, shapes = pins[net]
        if use not in ("POWER", "GROUND"):
            missing.append(f"{net} is a {use} pin, not a supply")
        for layer in arguments.layer:
            if not shapes.get(layer):
                missing.append(f"{net} has no shape on {layer}")
    for net in arguments.net:
        if net in pins:
            counts = ", ".join(f"{layer} {pins[net][1].get(layer, 0)}" for layer in arguments.layer)
            print(f"{net} ({pins[net][0]}): {counts} shapes")
    if missing:
        for line in missing:
            print(f"FAIL  {line}")
        sys.exit(1)

    # The grid fills these layers, so the pins are their only shapes, and an obstruction over them would
    # close the pins to the chip's bump connections.
    kept, dropped = trim_obstructions(lines, set(arguments.layer))
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    print(f"pass  supply pins on {', '.join(arguments.layer)}; {dropped} obstruction shapes on those layers left out")


if __name__ == "__main__":
    main()
