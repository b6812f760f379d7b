#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# FIGURES
# Every script's figures for each mode at SS and FF. Only the partition utilization misses its target.
figures="$scratch/build/scripts"
for session in func_SS func_FF scan_shift_SS scan_shift_FF mbist_SS mbist_FF; do
  mode=${session%_*}
  corner=${session##*_}
  mkdir -p "$figures/flat_timing/$session" "$figures/clock_arrival/$session"
  printf 'mode\tcorner\tcheck\twns_ps\ttns_ps\tfailing_endpoints\tverdict\n%s\t%s\tsetup\t21.1\t0.0\t0\tpass\n%s\t%s\thold\t11.1\t0.0\t0\tpass\n' \
    $mode $corner $mode $corner > "$figures/flat_timing/$session/flat_timing.tsv"
  printf 'mode\tcorner\tgroup\tclock\tregisters\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tworst_from_target_ps\ttarget_ps\tlimit_ps\tverdict\n' \
    > "$figures/clock_arrival/$session/clock_arrival.tsv"
  printf '%s\t%s\tu_part_5\tclk\t1109\t571.5\t577.6\t590.2\t18.7\t25.0\t565.3\t30\tpass\n' $mode $corner \
    >> "$figures/clock_arrival/$session/clock_arrival.tsv"
  printf 'mode\tcorner\tcopy\tpin_arrival_ps\tinsertion_ps\tpin_target_ps\toffset_ps\tlimit_ps\tverdict\tbound_ps\tbound_verdict\n%s\t%s\tu_part_5\t311.6\t266.0\t299.2\t+12.3\t30\tpass\t15\tpass\n' \
    $mode $corner > "$figures/clock_arrival/$session/partition_clock_pins.tsv"
  printf 'mode\tcorner\tupstream\tdownstream\tlanes\tupstream_pin_ps\tdownstream_pin_ps\tdifference_ps\tlimit_ps\tverdict\n%s\t%s\tu_part_4\tu_part_5\t512\t305.0\t311.6\t+6.6\t8\tpass\n' \
    $mode $corner > "$figures/clock_arrival/$session/partition_clock_pairs.tsv"
done
printf 'level\tcells\trvt\tlvt\tslvt\tsram\tslvt_pct\tlimit_pct\tverdict\npbuf_partition\t14385\t12933\t997\t455\t0\t3.16\t35\tpass\n' \
  > "$figures/slvt_share.tsv"
printf 'item\tmeasured\ttarget\tverdict\nutilization_pct\t42.0\t47%%, nearest of 100x150 63.5%%, 150x150 42.0%%\tpass\nplain_channel_um\t0.096\tat most 10 um\tpass\n' \
  > "$figures/partition_floorplan.tsv"
printf 'rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\nVDD\tu_part_4\t10.818\t2.824\t17.052\t2.436\t3\tpass\n' \
  > "$figures/ir_drop.tsv"
printf 'rule\tmarkers\toff_pins\tverdict\nM4.W.3\t7590\t0\tpass\n' > "$figures/nested_pin_markers.tsv"
mkdir -p "$figures/view_timing_check"
printf 'mode\tcorner\tclass\tcopy\tcheck\tpins\tview_ps\tflat_ps\tdifference_ps\tpin\tlimit_ps\tverdict\nfunc\tFF\tlanes\tu_part_0\thold\t512\t23.9\t23.2\t+0.7\tu_part_0/pt_in[13]\t5\tpass\nfunc\tFF\tlanes\tu_part_0\tsetup\t512\t738.3\t738.2\t+0.1\tu_part_0/pt_in[424]\t5\tpass\n' \
  > "$figures/view_timing_check/view_timing_check.tsv"
printf 'moab_pbuf:drc:rule/M4.W.3  tool: the markers sit on SRAM pins\npartition_utilization  no logic is added to reach a size\n' \
  > "$scratch/pending"

summary() {
  name=$1
  shift
  status=0
  python3 "$repo/scripts/summary.py" "$figures" --pending "$scratch/pending" "$@" > "$scratch/$name.log" 2>&1 || status=$?
  cat "$scratch/$name.log"
}

# LISTED MISS
# The utilization has its pending row, so it is open and the summary passes.
summary listed
grep -q '^Partition utilization  *47%  *42.0%  *OPEN (listed: partition_utilization)$' "$scratch/listed.log"
[ "$(tail -n 1 "$scratch/listed.log")" = "scripts OPEN (listed: partition_utilization)" ]
[ "$status" -eq 0 ]

# UNLISTED MISS
# An IR drop over the limit has no row, and fails next to the open utilization.
printf 'rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\nVDD\tu_part_4\t14.0\t4.5\t23.1\t3.304\t3\tfail\n' \
  > "$figures/ir_drop.tsv"
summary unlisted --failed ir_drop.tsv
grep -q '^IR drop at 1.25 times peak, each placement and rail  *at most 3%  *3.30% (VDD u_part_4)  *FAIL$' "$scratch/unlisted.log"
grep -q '^Partition utilization  .*OPEN (listed: partition_utilization)$' "$scratch/unlisted.log"
grep -q '^FAIL  IR drop at 1.25 times peak, each placement and rail: no pending row ir_drop$' "$scratch/unlisted.log"
[ "$(tail -n 1 "$scratch/unlisted.log")" = "scripts FAIL" ]
[ "$status" -eq 1 ]

# UNKNOWN KEY
# A level that has no pending key counts as unlisted, even with a row for the other levels.
printf 'rail\tcopy\ttop_mv\tpartition_mv\tat_peak_mv\tat_peak_pct\tlimit_pct\tverdict\nVDD\tu_part_4\t10.818\t2.824\t17.052\t2.436\t3\tpass\n' \
  > "$figures/ir_drop.tsv"
printf 'pbuf_spare\t100\t50\t0\t50\t0\t50.00\t35\tfail\n' >> "$figures/slvt_share.tsv"
printf 'slvt_share_partition  a row of another level\n' >> "$scratch/pending"
summary unknown --failed slvt_share.tsv
grep -q '^FAIL  SLVT share of cells, pbuf_spare: the figure has no pending key, so it counts as unlisted$' "$scratch/unknown.log"
grep -q '^FAIL  pending row slvt_share_partition: nothing fails under it, so the row must be removed$' "$scratch/unknown.log"
[ "$status" -eq 1 ]

# STALE ROW
# Once the utilization meets its target, its row must go.
sed -i '$d' "$figures/slvt_share.tsv"
sed -i '$d' "$scratch/pending"
sed -i 's/^utilization_pct\t42.0\t/utilization_pct\t46.8\t/' "$figures/partition_floorplan.tsv"
summary stale
grep -q '^Partition utilization  *47%  *46.8%  *pass$' "$scratch/stale.log"
grep -q '^FAIL  pending row partition_utilization: nothing fails under it, so the row must be removed$' "$scratch/stale.log"
[ "$status" -eq 1 ]

# NONZERO EXIT WITHOUT A MISS
# A session that exited nonzero, as after a crash once its figures were written, while its figures all pass
sed -i 's/^utilization_pct\t46.8\t/utilization_pct\t42.0\t/' "$figures/partition_floorplan.tsv"
summary crashed --failed flat_timing/func_FF/flat_timing.tsv
grep -q '^cannot run: the script of flat_timing/func_FF/flat_timing.tsv exited nonzero, and its figures hold no miss$' "$scratch/crashed.log"
[ "$status" -eq 2 ]

# SIGN-OFF RECIPE
# The make target passes the failed files on, so a nonzero exit without a miss fails the make. It reads the
# project's own pending list.
status=0
make -s --no-print-directory -C "$repo" BUILD="$scratch/build" scripts-summary SCRIPTS_FAILED=" ir_drop.tsv" \
  > "$scratch/make.log" 2>&1 || status=$?
cat "$scratch/make.log"
grep -q '^cannot run: the script of ir_drop.tsv exited nonzero, and its figures hold no miss$' "$scratch/make.log"
if grep -q 'not measured' "$scratch/make.log"; then exit 1; fi
[ "$status" -ne 0 ]
echo "summary_unlisted_miss: the summary failed as it must"
