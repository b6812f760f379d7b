#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# ABSTRACT BLOCK, ONE COPY SHORT
# The block cell holds a boundary shape alone, as a GDS written from its LEF would, and the top places it
# seven times where eight are asked for.
python3 - "$scratch/top.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
block = layout.create_cell("block")
block.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 2000, 1000))
top = layout.create_cell("top")
for copy in range(7):
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(copy * 2000, 0)))
layout.write(sys.argv[1])
PY
status=0
python3 "$repo/scripts/gds_copies.py" "$scratch/top.gds" --top top --block block --count 8 > "$scratch/copies.log" 2>&1 || status=$?
cat "$scratch/copies.log"
grep -q '^FAIL  block places no cells, so its layout was not merged$' "$scratch/copies.log"
grep -q '^FAIL  top places 7 copies of block, not 8$' "$scratch/copies.log"
[ "$status" -eq 1 ]
echo "gds_copies_abstract_block: the check failed as it must"
