#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# READABLE
# Three endpoints: a read-return register that met 11 ps and got three new buffers, a scan input below
# 11 ps that got one, and an output port left alone.
python3 "$repo/scripts/hold_repair_replay.py" --before "$case_dir/before.tsv" --after "$case_dir/after.tsv" \
  --margin 11 --output "$scratch/good.tsv" > "$scratch/good.log"
cat "$scratch/good.log"
grep -q "^all	1	4	3	30.0	30.0$" "$scratch/good.tsv"
grep -q "^from a partition (read return)	0	3	3	30.0	30.0$" "$scratch/good.tsv"
grep -q "^scan and test	1	1	0	-	-$" "$scratch/good.tsv"

# MISSING ENDPOINT
# An after file without the output port stops the table.
grep -v '^pt_out' "$case_dir/after.tsv" > "$scratch/after.tsv"
status=0
python3 "$repo/scripts/hold_repair_replay.py" --before "$case_dir/before.tsv" --after "$scratch/after.tsv" \
  --margin 11 --output "$scratch/bad.tsv" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 2 ]
grep -q "^cannot run: 1 endpoints are in one file only, such as pt_out\[3\]" "$scratch/bad.log"
[ ! -e "$scratch/bad.tsv" ]

# UNREADABLE FIGURE
sed 's/\t5\.000\t/\tfive\t/' "$case_dir/before.tsv" > "$scratch/before.tsv"
status=0
python3 "$repo/scripts/hold_repair_replay.py" --before "$scratch/before.tsv" --after "$case_dir/after.tsv" \
  --margin 11 --output "$scratch/bad.tsv" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 2 ]
grep -q "a figure can't be read" "$scratch/bad.log"
echo "hold_repair_replay_missing_endpoint: the table failed as it must"
