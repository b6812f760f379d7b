#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# OVER THE LIMIT
# u_part_5 drops 14 mV in the top and the partition 4.5 mV on its own, which is 23.1 mV (3.30%) at 1.25 times.
status=0
python3 "$repo/scripts/ir_drop.py" --top "$case_dir/top" --partition "$case_dir/partition" \
  --liberty "$case_dir/tt.lib" > "$scratch/over.log" 2>&1 || status=$?
cat "$scratch/over.log"
grep -q '^pass  VDD  u_part_4  top   5.40 mV  partition   4.50 mV  at 1.25x  12.37 mV   1.77%$' "$scratch/over.log"
grep -q '^FAIL  VDD  u_part_5  top  14.00 mV  partition   4.50 mV  at 1.25x  23.12 mV   3.30%$' "$scratch/over.log"
[ "$(grep -c '^FAIL' "$scratch/over.log")" -eq 1 ]
[ "$status" -eq 1 ]

# UNREADABLE
# A voltage that is not a number stops the check.
cp -r "$case_dir/top" "$scratch/top"
sed -i 's/^u_part_2,VSS,M1,394.9470,75.0000,.*$/u_part_2,VSS,M1,394.9470,75.0000,nan/' "$scratch/top/VSS.voltage.csv"
status=0
python3 "$repo/scripts/ir_drop.py" --top "$scratch/top" --partition "$case_dir/partition" \
  --liberty "$case_dir/tt.lib" > "$scratch/unread.log" 2>&1 || status=$?
cat "$scratch/unread.log"
grep -q "^cannot run: .*VSS.voltage.csv:4: 'nan' is not a finite number" "$scratch/unread.log"
[ "$status" -eq 2 ]
echo "ir_drop_placement_over_limit: the check failed as it must"
