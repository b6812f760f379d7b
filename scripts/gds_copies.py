#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Check that a merged GDS places a block's full layout the given number of times.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell of the file")
    parser.add_argument("--block", required=True, help="cell that the top places")
    parser.add_argument("--count", type=int, required=True, help="copies of the block in the top")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"FAIL  {arguments.gds} has the top cells {', '.join(tops) or 'none'}, not {arguments.top}")
    top = layout.cell(arguments.top)
    block = layout.cell(arguments.block)
    if block is None:
        sys.exit(f"FAIL  {arguments.gds} has no cell {arguments.block}")

    # A block that came in as an abstract has no cells of its own and few shapes.
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    failed = []
    if block.child_cells() == 0:
        failed.append(f"{arguments.block} places no cells, so its layout was not merged")
    if copies != arguments.count:
        failed.append(f"{arguments.top} places {copies} copies of {arguments.block}, not {arguments.count}")
    print(f"{arguments.block}: {block.child_cells()} child cells, {shapes} shapes of its own, {copies} copies in {arguments.top}")
    for line in failed:
        print(f"FAIL  {line}")
    if failed:
        sys.exit(1)
    print(f"pass  {arguments.gds} holds {copies} full copies of {arguments.block}")


if __name__ == "__main__":
    main()
