#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

draw() {
  python3 "$repo/scripts/ir_map.py" --top "$1" --partition "$case_dir/partition" \
    --partition-sources "$case_dir/sources.toml" --liberty "$case_dir/tt.lib" --run case --output "$scratch/$2"
}

# READABLE
# u_part_1 drops 6 mV in the top and the partition 4.4 mV on its own, which is 13.0 mV at 1.25 times.
status=0
draw "$case_dir/top" good > "$scratch/good.log" 2>&1 || status=$?
cat "$scratch/good.log"
[ "$status" -eq 0 ]
grep -q '^VDD  moab_pbuf worst 13.00 mV (1.86%), pbuf_partition on its own 5.50 mV (0.79%)' "$scratch/good.log"
[ "$(ls "$scratch/good"/ir_*.png | wc -l)" -eq 4 ]

# WRONG HEADER
# A voltage file whose columns are not the solver's stops the pictures.
cp -r "$case_dir/top" "$scratch/top"
sed -i '1s/^Instance,Terminal,Layer,X location,Y location,Voltage$/Instance,Terminal,Layer,X,Y,Voltage/' \
  "$scratch/top/VDD.voltage.csv"
status=0
draw "$scratch/top" bad > "$scratch/bad.log" 2>&1 || status=$?
cat "$scratch/bad.log"
grep -q "^cannot run: .*VDD.voltage.csv: header \['Instance', 'Terminal', 'Layer', 'X', 'Y', 'Voltage'\]" "$scratch/bad.log"
[ "$status" -eq 2 ]
[ ! -e "$scratch/bad" ] || [ -z "$(ls "$scratch/bad")" ]

# EMPTY RAIL
head -n 1 "$case_dir/top/VSS.voltage.csv" > "$scratch/top/VSS.voltage.csv"
cp "$case_dir/top/VDD.voltage.csv" "$scratch/top/VDD.voltage.csv"
status=0
draw "$scratch/top" empty > "$scratch/empty.log" 2>&1 || status=$?
cat "$scratch/empty.log"
grep -q "^cannot run: .*VSS.voltage.csv has no rows" "$scratch/empty.log"
[ "$status" -eq 2 ]
[ -z "$(ls "$scratch/empty")" ]
echo "ir_map_bad_header: the pictures failed as they must"
