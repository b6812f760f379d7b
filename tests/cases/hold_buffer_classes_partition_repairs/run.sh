#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
tables="$repo/scripts/hold_buffer_classes.py"

# READABLE
# One buffer of each repair: a lane from the tree stage, an SRAM input from global route and a scan link
# from the routed repair, which only scan shift times.
python3 "$tables" partition-classes --stages "$case_dir/stages.tsv" --mode "func=$case_dir/func.tsv" \
  --mode "scan_shift=$case_dir/scan_shift.tsv" --assigned "$scratch/assigned.tsv" --output "$scratch/good.tsv"
cat "$scratch/good.tsv"
grep -q "^all	3	1	1	1	27.2	1	24.4	0	0$" "$scratch/good.tsv"
grep -q "^scan_test	1	0	0	1		1	24.4	0	0$" "$scratch/good.tsv"
grep -q "^hold3	routed	scan_test	scan_shift	24.4	" "$scratch/assigned.tsv"

# BUFFER GONE
# A tree-stage buffer that the routed database no longer holds stops the table.
grep -v "^5_2_route	hold1$" "$case_dir/stages.tsv" > "$scratch/stages.tsv"
status=0
python3 "$tables" partition-classes --stages "$scratch/stages.tsv" --mode "func=$case_dir/func.tsv" \
  --mode "scan_shift=$case_dir/scan_shift.tsv" --assigned "$scratch/bad_assigned.tsv" --output "$scratch/bad.tsv" \
  2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q "1 buffers of an earlier repair are missing at 5_2_route, such as hold1" "$scratch/bad.log"
[ ! -e "$scratch/bad.tsv" ]

# NO TIMED PATH
# Without scan shift the scan link lies on no timed path, and no class is guessed for it.
status=0
python3 "$tables" partition-classes --stages "$case_dir/stages.tsv" --mode "func=$case_dir/func.tsv" \
  --assigned "$scratch/bad_assigned.tsv" --output "$scratch/bad.tsv" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q "hold3 lies on no timed hold path in any mode" "$scratch/bad.log"
[ ! -e "$scratch/bad.tsv" ]
# FALLBACK
# The session of the layout's own constraints classes the scan link that func leaves untimed.
python3 "$tables" partition-classes --stages "$case_dir/stages.tsv" --mode "func=$case_dir/func.tsv" \
  --fallback "layout=$case_dir/layout.tsv" --assigned "$scratch/assigned.tsv" --output "$scratch/fallback.tsv"
cat "$scratch/fallback.tsv"
grep -q "^scan_test	1	0	0	1		1	0	1$" "$scratch/fallback.tsv"
grep -q "^hold3	routed	scan_test	layout	40.1	" "$scratch/assigned.tsv"
python3 "$tables" partition-parts --assigned "$scratch/assigned.tsv" --paths "func=$case_dir/func_paths.tsv" \
  --fallback "layout=$case_dir/layout_paths.tsv" --per-buffer "$scratch/per_buffer.tsv" --output "$scratch/parts.tsv" \
  --worst "$scratch/worst.tsv"
cat "$scratch/per_buffer.tsv"
grep -q "^hold3	scan_test	routed	layout	8.0	16.0	20.0	10.0	5.0	0.0	59.0	1.0	20.0	40.1$" "$scratch/per_buffer.tsv"

# FALLBACK PATH MISSING
# Without the fallback session's paths the scan link has no parts, and is not left out of the table.
status=0
python3 "$tables" partition-parts --assigned "$scratch/assigned.tsv" --paths "func=$case_dir/func_paths.tsv" \
  --per-buffer "$scratch/bad_per_buffer.tsv" --output "$scratch/bad_parts.tsv" --worst "$scratch/bad_worst.tsv" \
  2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q "hold3 takes its class from layout, and no paths of layout are given" "$scratch/bad.log"
[ ! -e "$scratch/bad_parts.tsv" ]
# MET BEFORE THE REPAIR
# The lane's endpoint had 12 ps before the tree stage's repair (margin 10), the SRAM input 9 ps before the
# repair at global route, and the scan link 20 ps before the routed repair (margin 16).
printf 'buffer\tendpoint\nhold1\tu_lane.lane_out[3]$_DFF_P_/D\nhold2\tg_bank[0].u_bank.u_data0.u_macro/wd_in[7]\nhold3\ttest_mode_q$_DFF_P_/D\n' \
  > "$scratch/fanout.tsv"
printf 'endpoint\tslack_ps\nu_lane.lane_out[3]$_DFF_P_/D\t12.0\n' > "$scratch/tree.tsv"
printf 'endpoint\tslack_ps\ng_bank[0].u_bank.u_data0.u_macro/wd_in[7]\t9.0\n' > "$scratch/global_route.tsv"
printf 'endpoint\tslack_ps\ntest_mode_q$_DFF_P_/D\t20.0\n' > "$scratch/routed.tsv"
python3 "$tables" partition-needed --assigned "$scratch/assigned.tsv" --fanout "$scratch/fanout.tsv" --modes func \
  --before "tree:func=$scratch/tree.tsv" --before "global_route:func=$scratch/global_route.tsv" \
  --before "routed:func=$scratch/routed.tsv" --output "$scratch/needed.tsv"
cat "$scratch/needed.tsv"
grep -q "^tree	lanes	10.0	1	1	1	0$" "$scratch/needed.tsv"
grep -q "^global_route	sram_inputs	10.0	1	0	0	1$" "$scratch/needed.tsv"
grep -q "^routed	scan_test	16.0	1	1	1	0$" "$scratch/needed.tsv"

# MODE MISSING BEFORE A REPAIR
# scan_shift is asked for, and no session before the repairs gives it.
status=0
python3 "$tables" partition-needed --assigned "$scratch/assigned.tsv" --fanout "$scratch/fanout.tsv" \
  --modes func,scan_shift --before "tree:func=$scratch/tree.tsv" --before "global_route:func=$scratch/global_route.tsv" \
  --before "routed:func=$scratch/routed.tsv" --output "$scratch/bad_needed.tsv" 2> "$scratch/bad.log" || status=$?
cat "$scratch/bad.log"
[ "$status" -eq 1 ]
grep -q -- "--before lacks a mode of the tree repair" "$scratch/bad.log"
[ ! -e "$scratch/bad_needed.tsv" ]
echo "hold_buffer_classes_partition_repairs: the table failed as it must"
