#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# READABLE
# Two corners of a small made-up run: the tables come out, u_part_7's pin 307.0 ps at SS, 7.0 ps late.
python3 "$repo/scripts/clock_notes_tables.py" "$case_dir/arrival" > "$scratch/good.rst"
[ "$(grep -c '^\.\. list-table::' "$scratch/good.rst")" -eq 2 ]
grep -A3 '^   \* - ``u_part_7``' "$scratch/good.rst" | tr -d ' \n' | grep -q -- '-``u_part_7``-307.0-+7.0-11.0'

# MISSING COPY
# A pin file without u_part_5 stops the tables.
cp -r "$case_dir/arrival" "$scratch/arrival"
sed -i '/u_part_5/d' "$scratch/arrival/func_FF/partition_clock_pins.tsv"
status=0
python3 "$repo/scripts/clock_notes_tables.py" "$scratch/arrival" > "$scratch/bad.rst" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q "0 rows for .*u_part_5.*, one expected" "$scratch/bad.log"

# UNREADABLE FIGURE
cp "$case_dir/arrival/func_FF/partition_clock_pins.tsv" "$scratch/arrival/func_FF/partition_clock_pins.tsv"
sed -i 's/^\(func\tSS\tmoab_pbuf spine\tclk\t20\t\)494.0/\1early/' "$scratch/arrival/func_SS/clock_arrival.tsv"
status=0
python3 "$repo/scripts/clock_notes_tables.py" "$scratch/arrival" > "$scratch/bad.rst" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q "insertion_min_ps is not a number: 'early'" "$scratch/bad.log"
echo "clock_notes_tables_missing_copy: the tables failed as they must"
