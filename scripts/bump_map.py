#!/usr/bin/env python3
import argparse
import string
from pathlib import Path

NET_COLOURS = {"VDD": 0xc62828, "VSS": 0x1565c0}


def bumps(args):
    """Bump, net and centre of every bump, row by row from the south."""
    columns = int((args.die_width - 2 * args.column_origin) // args.pitch)
    rows_below = int((args.spine_centre - args.pitch / 2) // args.pitch)
    first_y = args.spine_centre - rows_below * args.pitch
    found = []
    for row in range(2 * rows_below + 1):
        y = first_y + row * args.pitch
        for column in range(columns):
            x = args.column_origin + args.pitch / 2 + column * args.pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            found.append((f"{string.ascii_uppercase[row]}{column + 1}", net, x, y))
    return found


def feed_points(args):
    half_pad = args.pad / 2
    points = []
    for name, net, x, y in bumps(args):
        # VDD straps lie a quarter period west of the bump centre, VSS straps a quarter period east
        phase = -args.strap_period / 4 if net == "VDD" else args.strap_period / 4
        for k in range(-3, 4):
            strap = x + phase + k * args.strap_period
            if abs(strap - x) + args.strap_width / 2 > half_pad:
                continue
            for step in range(args.points):
                offset = -half_pad + args.pad * (step + 0.5) / args.points
                points.append((name, net, strap, y + offset))
    return points


def partitions(args):
    """Name, outline and mirroring of each copy. The south row is in R0 on the south edge, the north row
    mirrored (MX) and flush with the north edge."""
    columns = round((args.die_width - 2 * args.column_origin) / args.partition_size)
    found = []
    for row, y in enumerate((0.0, args.die_height - args.partition_size)):
        for column in range(columns):
            x = args.column_origin + column * args.partition_size
            found.append((f"u_part_{row * columns + column}", (x, y, x + args.partition_size, y + args.partition_size),
                          row == 1))
    return found


def bump_picture(path, args):
    # Imported here so that the feed points can be written without the drawing module
    from picture import Picture

    margin = 12.0
    picture = Picture(-margin, -4 * margin, args.die_width + margin, args.die_height + 3 * margin)
    picture.box(0, 0, args.die_width, args.die_height, fill=0xf4f4f4, frame=0x000000, width=2)

    # Each copy's name goes in the gap between the two bump rows next to its outer edge.
    for copy, (left, bottom, right, top), mirrored in partitions(args):
        picture.box(left, bottom, right, top, fill=0xdcdcdc, frame=0x555555, width=2)
        picture.text(f"{copy} ({'MX' if mirrored else 'R0'})", (left + right) / 2,
                     top - args.pitch if mirrored else bottom + args.pitch, 7, 0x202020, align="centre", valign="centre")

    # Pads first, so that every name is drawn over them
    half_pad = args.pad / 2
    for _, net, x, y in bumps(args):
        colour = NET_COLOURS[net]
        picture.box(x - half_pad, y - half_pad, x + half_pad, y + half_pad, fill=colour, frame=colour)
    for name, _, x, y in bumps(args):
        picture.text(name, x, y, 0.3 * args.pad, 0xffffff, align="centre", valign="centre")

    every = bumps(args)
    count = {net: sum(1 for _, bump_net, _, _ in every if bump_net == net) for net in NET_COLOURS}
    picture.text(f"moab_pbuf bumps, {len(every)} at {args.pitch:g} um pitch with {args.pad:g} um pads, "
                 f"die {args.die_width:g} x {args.die_height:g} um",
                 args.die_width / 2, args.die_height + 1.6 * margin, 8, align="centre", valign="centre")
    legend_y = -2.2 * margin
    x = 0.0
    for net, colour in NET_COLOURS.items():
        picture.box(x, legend_y - args.pad / 2, x + args.pad, legend_y + args.pad / 2, fill=colour, frame=colour)
        picture.text(f"{net} ({count[net]})", x + args.pad + 30, legend_y, 8, align="centre", valign="centre")
        x += 90
    picture.text(f"rows A to {every[-1][0][0]} from the south, columns 1 to {every[-1][0][1:]} from the west",
                 args.die_width, legend_y - 4, 8, align="right")
    picture.save(path, 1400)


def floorplan_arguments(parser):
    """The die, partition and bump options, which the IR maps share."""
    parser.add_argument("--die-width", type=float, default=640.008)
    parser.add_argument("--die-height", type=float, default=456.84)
    parser.add_argument("--column-origin", type=float, default=19.968,
                        help="west edge of the west partition column, um")
    parser.add_argument("--spine-centre", type=float, default=228.42,
                        help="centre line of the spine, um; a bump row lies on it")
    parser.add_argument("--partition-size", type=float, default=150.0, help="side of the square partition, um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=20.0, help="bump pad width, um")


def arguments():
    parser = argparse.ArgumentParser(
        description="Write the VDD/VSS bump checkerboard as feed points on the M9 straps under each pad.")
    parser.add_argument("output")
    parser.add_argument("--sources", help="also write the feed points as the sign-off [power] sources, in TOML")
    parser.add_argument("--table", type=Path, help="also write the bump centres as a CSV table")
    parser.add_argument("--picture", type=Path, help="also draw the bumps over the floorplan as PNG")
    floorplan_arguments(parser)
    parser.add_argument("--strap-period", type=float, default=5.0)
    parser.add_argument("--strap-width", type=float, default=1.4)
    parser.add_argument("--points", type=int, default=4, help="feed points along each strap under a pad")
    return parser


def main():
    args = arguments().parse_args()

    # One line per feed point: bump, net, x, y in um. Rows are lettered from the south and columns
    # numbered from the west, and A1 is VDD.
    points = feed_points(args)
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/bump_map.py: bump, net, x and y in um of each feed point\n")
        for name, net, x, y in points:
            out.write(f"{name} {net} {x:.3f} {y:.3f}\n")

    if args.sources:
        with open(args.sources, "w") as out:
            out.write("# Generated by scripts/bump_map.py from the bump map: the feed points under each bump pad\n")
            out.write("[power]\n")
            for net in ("VDD", "VSS"):
                listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for _, point_net, x, y in points if point_net == net)
                out.write(f"sources.{net} = [{listed}]\n")

    if args.table:
        with open(args.table, "w") as out:
            out.write("# Generated by scripts/bump_map.py: bump, net and the x and y of the bump centre in um\n")
            out.write("bump,net,x,y\n")
            for name, net, x, y in bumps(args):
                out.write(f"{name},{net},{x:.3f},{y:.3f}\n")

    if args.picture:
        bump_picture(args.picture, args)


if __name__ == "__main__":
    main()
