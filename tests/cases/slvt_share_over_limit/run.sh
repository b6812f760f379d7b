#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# OVER THE LIMIT
# Two of the top's four cells are SLVT (50%); the partition's one cell is LVT and the tap is left out.
status=0
python3 "$repo/scripts/slvt_share.py" --macro fakeram_256x64 \
  "pbuf_partition=$case_dir/partition.v" "moab_pbuf=$case_dir/top.v" > "$scratch/over.log" 2>&1 || status=$?
cat "$scratch/over.log"
grep -q '^pass  pbuf_partition  SLVT       0 of       1 cells' "$scratch/over.log"
grep -q '^FAIL  moab_pbuf       SLVT       2 of       4 cells   50.0%' "$scratch/over.log"
[ "$status" -eq 1 ]

# UNREADABLE
# A statement that is no instance stops the count.
sed 's/^  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();$/  TAPCELL_ASAP7_75t_R PHY_TAP_0 () extra;/' "$case_dir/top.v" > "$scratch/top.v"
status=0
python3 "$repo/scripts/slvt_share.py" --macro fakeram_256x64 \
  "pbuf_partition=$case_dir/partition.v" "moab_pbuf=$scratch/top.v" > "$scratch/unread.log" 2>&1 || status=$?
cat "$scratch/unread.log"
grep -q "^cannot run: .*top.v:24: cannot read statement" "$scratch/unread.log"
[ "$status" -eq 2 ]
echo "slvt_share_over_limit: the check failed as it must"
