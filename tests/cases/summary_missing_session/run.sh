#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# FIGURES
# Every script's figures for one mode at SS and FF, all within their targets
figures="$scratch/figures"
for corner in SS FF; do
  mkdir -p "$figures/flat_timing/func_$corner" "$figures/clock_arrival/func_$corner"
  printf 'mode\tcorner\tcheck\twns_ps\ttns_ps\tfailing_endpoints\tverdict\n' > "$figures/flat_timing/func_$corner/flat_timing.tsv"
  printf 'func\t%s\tsetup\t12.5\t0.0\t0\tpass\nfunc\t%s\thold\t3.1\t0.0\t0\tpass\n' $corner $corner \
    >> "$figures/flat_timing/func_$corner/flat_timing.tsv"
  printf 'mode\tcorner\tgroup\tclock\tregisters\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tworst_from_target_ps\ttarget_ps\tlimit_ps\tverdict\n' \
    > "$figures/clock_arrival/func_$corner/clock_arrival.tsv"
  printf 'func\t%s\tu_part_3\tclk\t1109\t301.0\t309.0\t318.0\t17.0\t12.0\t306.0\t30\tpass\n' $corner \
    >> "$figures/clock_arrival/func_$corner/clock_arrival.tsv"
  printf 'mode\tcorner\tcopy\tpin_arrival_ps\tinsertion_ps\tpin_target_ps\toffset_ps\tlimit_ps\tverdict\tbound_ps\tbound_verdict\n' \
    > "$figures/clock_arrival/func_$corner/partition_clock_pins.tsv"
  printf 'func\t%s\tu_part_3\t10.0\t299.0\t7.0\t+3.0\t30\tpass\t15\tpass\n' $corner >> "$figures/clock_arrival/func_$corner/partition_clock_pins.tsv"
  printf 'mode\tcorner\tupstream\tdownstream\tlanes\tupstream_pin_ps\tdownstream_pin_ps\tdifference_ps\tlimit_ps\tverdict\nfunc\t%s\tu_part_2\tu_part_3\t512\t8.0\t10.0\t+2.0\t8\tpass\n' \
    $corner > "$figures/clock_arrival/func_$corner/partition_clock_pairs.tsv"
done
printf 'level\tcells\trvt\tlvt\tslvt\tsram\tslvt_pct\tlimit_pct\tverdict\npbuf_partition\t22000\t15000\t4000\t3000\t0\t13.64\t35\tpass\n' \
  > "$figures/slvt_share.tsv"
printf 'item\tmeasured\ttarget\tverdict\nutilization_pct\t46.8\t47%%, nearest of 150x150 46.8%%\tpass\nplain_channel_um\t0.024\tat most 10 um\tpass\n' \
  > "$figures/partition_floorplan.tsv"
printf 'rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\nVDD\tu_part_5\t9.0\t3.0\t15.0\t2.143\t3\tpass\n' \
  > "$figures/ir_drop.tsv"
printf 'rule\tmarkers\toff_pins\tverdict\nM4.W.3\t9447\t0\tpass\n' > "$figures/nested_pin_markers.tsv"
mkdir -p "$figures/view_timing_check"
printf 'mode\tcorner\tclass\tcopy\tcheck\tpins\tview_ps\tflat_ps\tdifference_ps\tpin\tlimit_ps\tverdict\nfunc\tFF\tlanes\tu_part_0\thold\t512\t23.9\t23.2\t+0.7\tu_part_0/pt_in[13]\t5\tpass\nfunc\tFF\tlanes\tu_part_0\tsetup\t512\t738.3\t738.2\t+0.1\tu_part_0/pt_in[424]\t5\tpass\n' \
  > "$figures/view_timing_check/view_timing_check.tsv"

status=0
python3 "$repo/scripts/summary.py" "$figures" --modes func > "$scratch/complete.log" 2>&1 || status=$?
cat "$scratch/complete.log"
[ "$status" -eq 0 ]

# MISSING SESSION
# The FF session of flat timing left no figures, as after a crash.
rm "$figures/flat_timing/func_FF/flat_timing.tsv"
status=0
python3 "$repo/scripts/summary.py" "$figures" --modes func > "$scratch/missing.log" 2>&1 || status=$?
cat "$scratch/missing.log"
grep -q '^Flat setup slack .* not measured: no .*/flat_timing/func_FF/flat_timing.tsv  *missing$' "$scratch/missing.log"
grep -q '^cannot run: no figures for Flat setup slack, Flat hold slack$' "$scratch/missing.log"
[ "$status" -eq 2 ]

# FAILED FIGURE
# A utilization that the outline check passes, but that misses its own target. No pending list is given, so
# both misses are unlisted.
printf 'item\tmeasured\ttarget\tverdict\nutilization_pct\t42.0\t47%%, nearest of 150x150 42.0%%\tpass\nplain_channel_um\t0.024\tat most 10 um\tpass\n' \
  > "$figures/partition_floorplan.tsv"
printf 'rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\nVDD\tu_part_5\t14.0\t4.5\t23.1\t3.304\t3\tfail\n' \
  > "$figures/ir_drop.tsv"
cp "$figures/flat_timing/func_SS/flat_timing.tsv" "$figures/flat_timing/func_FF/flat_timing.tsv"
status=0
python3 "$repo/scripts/summary.py" "$figures" --modes func > "$scratch/failed.log" 2>&1 || status=$?
cat "$scratch/failed.log"
grep -q '^IR drop at 1.25 times peak, each placement and rail  *at most 3%  *3.30% (VDD u_part_5)  *FAIL$' "$scratch/failed.log"
grep -q '^Partition outline on the bump grid  *nearest 47%  *nearest  *pass$' "$scratch/failed.log"
grep -q '^Partition utilization  *47%  *42.0%  *FAIL$' "$scratch/failed.log"
grep -q '^FAIL  Partition utilization: no pending row partition_utilization$' "$scratch/failed.log"
[ "$(tail -n 1 "$scratch/failed.log")" = "scripts FAIL" ]
[ "$status" -eq 1 ]

# OUTLINE
# The check's own verdict on the outline is a figure of its own.
printf 'item\tmeasured\ttarget\tverdict\nutilization_pct\t46.8\t47%%, nearest of 150x150 63.5%%, 200x150 46.8%%\tfail\nplain_channel_um\t0.024\tat most 10 um\tpass\n' \
  > "$figures/partition_floorplan.tsv"
status=0
python3 "$repo/scripts/summary.py" "$figures" --modes func > "$scratch/outline.log" 2>&1 || status=$?
cat "$scratch/outline.log"
grep -q '^Partition outline on the bump grid  *nearest 47%  *not the nearest of 150x150 63.5%, 200x150 46.8%  *FAIL$' "$scratch/outline.log"
grep -q '^Partition utilization  *47%  *46.8%  *pass$' "$scratch/outline.log"
[ "$status" -eq 1 ]
echo "summary_missing_session: the summary failed as it must"
