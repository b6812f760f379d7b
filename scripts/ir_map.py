#!/usr/bin/env python3
import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

import numpy

import bump_map
from picture import Picture
from ir_drop import COPIES, LIMIT_PCT, PEAK_FACTOR, CannotRun, pin_drops, supply_volts

# The partition's share of the budget at the workload's power, which its colour scale ends at
PARTITION_SHARE_PCT = 0.6
# dark blue for no drop to dark red at the top of the scale, with no white that could pass for an empty pixel
COLOURS = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a,
           0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403]
COLOUR_MAP = [(index / (len(COLOURS) - 1), colour) for index, colour in enumerate(COLOURS)]
EMPTY = 0xd4d4d4
TOP_PIXEL = 1.0
PARTITION_PIXEL = 0.75


def raster(points, width, height, pixel):
    """The worst value of the (x, y, value) points in each pixel, -inf where none lies."""
    columns, rows = math.ceil(width / pixel), math.ceil(height / pixel)
    values = numpy.full((rows, columns), -numpy.inf)
    xs, ys, drops = (numpy.array(column, dtype=float) for column in zip(*points))
    column = numpy.clip((xs / pixel).astype(int), 0, columns - 1)
    row = numpy.clip((ys / pixel).astype(int), 0, rows - 1)
    numpy.maximum.at(values, (row, column), drops)
    return values


def close_gaps(values, passes):
    """Give an empty pixel the worst of its filled neighbours. The pins of a row of cells leave pixel-wide gaps,
    and a few passes close them while macros stay empty."""
    for _ in range(passes):
        padded = numpy.pad(values, 1, constant_values=-numpy.inf)
        rows, columns = values.shape
        around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        values = numpy.where(numpy.isfinite(values), values, around)
    mask = numpy.isfinite(values)
    return numpy.where(mask, values, 0.0), mask


def draw_map(picture, values, mask, pixel, top_mv):
    """The drop in mV over grey where no pin lies."""
    # Steps of a hundredth of the scale look continuous and keep the PNG small.
    quantum = top_mv / 100
    picture.image(numpy.round(values * 1e3 / quantum) * quantum, mask, 0, 0, pixel, 0.0, top_mv, COLOUR_MAP, depth=1)
    picture.image(numpy.zeros(values.shape), ~mask, 0, 0, pixel, 0.0, 1.0, [(0.0, EMPTY), (1.0, EMPTY)])


def tick_step(top_pct):
    for step in (0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 5.0):
        if top_pct / step <= 7:
            return step
    return 10.0


def colour_bar(picture, left, bottom, width, height, text, supply, top_mv, limit_pct, limit_name):
    """A vertical scale in % of the supply and in mV, with the limit marked."""
    steps = 200
    pixel = height / steps
    columns = max(1, round(width / pixel))
    picture.image([[top_mv * (step + 0.5) / steps] * columns for step in range(steps)], [[True] * columns] * steps,
                  left, bottom, pixel, 0.0, top_mv, COLOUR_MAP)
    right = left + columns * pixel
    picture.box(left, bottom, right, bottom + height, frame=0x000000)

    top_pct = 100 * top_mv / (1e3 * supply)
    step = tick_step(top_pct)
    for index in range(int(top_pct / step + 1e-9) + 1):
        pct = index * step
        y = bottom + height * pct / top_pct
        picture.box(right, y - 0.02 * text, right + 0.5 * text, y + 0.02 * text, fill=0x000000, frame=0x000000)
        picture.text(f"{pct:g}%  {10 * pct * supply:.2f} mV", right + text, y, text, valign="centre")

    y = bottom + height * limit_pct / top_pct
    picture.box(left - 0.5 * text, y - 0.08 * text, right, y + 0.08 * text, fill=0x000000, frame=0x000000)
    picture.text(limit_name, (left + right) / 2, bottom + height + 2 * text, text, align="centre", valign="centre")


def top_map(path, rail, top, partition, layout, supply, run):
    """The top's drop outside the copies, and inside each copy the top's drop at its pins plus the partition's
    own drop at each of its pins, all at 1.25 times peak."""
    copies = bump_map.partitions(layout)
    worst = {copy: max((drop for name, _, _, drop in top if name == copy), default=None) for copy in COPIES}
    missing = [copy for copy, drop in worst.items() if drop is None]
    if missing:
        raise CannotRun(f"the top's {rail} voltages have no row for {', '.join(missing)}")

    points = [(x, y, PEAK_FACTOR * drop) for name, x, y, drop in top if name not in worst]
    for copy, (left, bottom, right, north), mirrored in copies:
        # The copy's pins in the top's run must lie in the outline that the bump map places it at.
        pins = [(x, y) for name, x, y, _ in top if name == copy]
        if not all(left <= x <= right and bottom <= y <= north for x, y in pins):
            raise CannotRun(f"the top's {rail} pins of {copy} lie outside its outline "
                            f"({left:g}, {bottom:g}) to ({right:g}, {north:g})")
        for _, x, y, drop in partition:
            points.append((left + x, north - y if mirrored else bottom + y, PEAK_FACTOR * (worst[copy] + drop)))
    values = raster(points, layout.die_width, layout.die_height, TOP_PIXEL)
    worst_mv = 1e3 * values[numpy.isfinite(values)].max()
    values, mask = close_gaps(values, 1)

    limit_mv = 10 * LIMIT_PCT * supply
    top_mv = max(limit_mv, worst_mv)
    bar_left = layout.die_width + 20
    picture = Picture(-10, -50, bar_left + 125, layout.die_height + 45)
    draw_map(picture, values, mask, TOP_PIXEL, top_mv)
    picture.box(0, 0, layout.die_width, layout.die_height, frame=0x000000, width=2)
    for copy, (left, bottom, right, north), mirrored in copies:
        picture.box(left, bottom, right, north, frame=0x000000, width=2)
        drop_mv = 1e3 * PEAK_FACTOR * (worst[copy] + max(drop for _, _, _, drop in partition))
        label_y = layout.die_height + 10 if mirrored else -10
        picture.text(f"{copy} {drop_mv:.2f} mV {drop_mv / (10 * supply):.2f}%", (left + right) / 2, label_y, 6,
                     align="centre", valign="centre")

    half_pad = layout.pad / 2
    for name, net, x, y in bump_map.bumps(layout):
        own = net == rail
        picture.box(x - half_pad, y - half_pad, x + half_pad, y + half_pad, frame=0x000000 if own else 0x8c8c8c,
                    width=2 if own else 1)
    colour_bar(picture, bar_left, 0.1 * layout.die_height, 20, 0.8 * layout.die_height, 7, supply, top_mv, LIMIT_PCT,
               f"limit {LIMIT_PCT:g}%")
    picture.text(f"moab_pbuf {rail} drop at {PEAK_FACTOR:g} x peak, top plus partition, run {run}",
                 layout.die_width / 2, layout.die_height + 34, 9, align="centre", valign="centre")
    notes = [f"Worst {worst_mv:.2f} mV ({worst_mv / (10 * supply):.2f}% of {supply:g} V). Inside each copy, the top's "
             f"drop at the copy's pins plus the partition's own drop.",
             f"Black squares are the {rail} bumps, grey squares the other rail's. Grey areas hold no supply pin."]
    for index, note in enumerate(notes):
        picture.text(note, layout.die_width / 2, -27 - 10 * index, 6, align="centre", valign="centre")
    picture.save(path, 1200)
    return worst_mv


def partition_map(path, rail, partition, sources, size, supply, run):
    """The partition's own run, fed at the crossings of the top's straps, at 1.25 times peak."""
    points = [(x, y, PEAK_FACTOR * drop) for _, x, y, drop in partition]
    outside = [(x, y) for x, y, _ in points if not (0 <= x <= size and 0 <= y <= size)]
    if outside:
        raise CannotRun(f"the partition's {rail} voltages have a pin at {outside[0]}, outside its {size:g} um outline")
    values = raster(points, size, size, PARTITION_PIXEL)
    worst_mv = 1e3 * values[numpy.isfinite(values)].max()
    values, mask = close_gaps(values, 2)

    share_pct = PEAK_FACTOR * PARTITION_SHARE_PCT
    top_mv = max(10 * share_pct * supply, worst_mv)
    bar_left = size + 5
    east = bar_left + 36
    picture = Picture(-3, -14, east, size + 12)
    draw_map(picture, values, mask, PARTITION_PIXEL, top_mv)
    picture.box(0, 0, size, size, frame=0x000000, width=2)
    for x, y in sources:
        picture.box(x - 0.3, y - 0.3, x + 0.3, y + 0.3, fill=0x000000, frame=0x000000)
    colour_bar(picture, bar_left, 0.1 * size, 5, 0.8 * size, 2.2, supply, top_mv, share_pct, f"share {share_pct:g}%")
    middle = (east - 3) / 2
    picture.text(f"pbuf_partition {rail} drop on its own at {PEAK_FACTOR:g} x peak, run {run}", middle, size + 6, 3,
                 align="centre", valign="centre")
    notes = [f"Worst {worst_mv:.2f} mV ({worst_mv / (10 * supply):.2f}% of {supply:g} V). Dots are the "
             f"{len(sources)} {rail} feed points,",
             "where the top's M7 straps cross M6. The SRAMs are grey, each with one square at the point of its pin."]
    for index, note in enumerate(notes):
        picture.text(note, middle, -5 - 3.5 * index, 2.2, align="centre", valign="centre")
    picture.save(path, 1000)
    return worst_mv


def feed_points(path, rail):
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    with open(path, "rb") as stream:
        try:
            sources = tomllib.load(stream)["power"]["sources"][rail]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise CannotRun(f"{path}: no {rail} sources ({error})") from None
    if not sources:
        raise CannotRun(f"{path} has no {rail} sources")
    try:
        return [(float(x), float(y)) for _, x, y in sources]
    except (TypeError, ValueError):
        raise CannotRun(f"{path}: a {rail} source is not [layer, x, y]") from None


def main():
    parser = argparse.ArgumentParser(description="Draw the IR drop of the top and the partition at 1.25 times peak.")
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder of its sign-off run")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's ir folder")
    parser.add_argument("--partition-sources", type=Path, required=True,
                        help="the partition's feed points, as its sign-off configuration includes them")
    parser.add_argument("--liberty", type=Path, required=True, help="a cell library of the corner that ir ran at")
    parser.add_argument("--run", required=True, help="the run that the pictures name")
    parser.add_argument("--output", type=Path, required=True, help="folder of the pictures")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    bump_map.floorplan_arguments(parser)
    arguments = parser.parse_args()

    try:
        supply = supply_volts(arguments.liberty)
        arguments.output.mkdir(parents=True, exist_ok=True)
        # Every file is read before the first picture is drawn, so a bad one leaves the old pictures in place.
        rails = []
        for rail in arguments.power + arguments.ground:
            ground = rail in arguments.ground
            rails.append((rail, pin_drops(arguments.top / f"{rail}.voltage.csv", supply, ground),
                          pin_drops(arguments.partition / f"{rail}.voltage.csv", supply, ground),
                          feed_points(arguments.partition_sources, rail)))
        for rail, top, partition, sources in rails:
            worst = top_map(arguments.output / f"ir_moab_pbuf_{rail}.png", rail, top, partition, arguments, supply,
                            arguments.run)
            own = partition_map(arguments.output / f"ir_pbuf_partition_{rail}.png", rail, partition, sources,
                                arguments.partition_size, supply, arguments.run)
            print(f"{rail}  moab_pbuf worst {worst:.2f} mV ({worst / (10 * supply):.2f}%), "
                  f"pbuf_partition on its own {own:.2f} mV ({own / (10 * supply):.2f}%), at {PEAK_FACTOR:g}x peak")
    except (CannotRun, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
