#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
sta=${STA:-sta}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# PARTITION CLOCKED LATE
# Each copy's flops sit behind six clock buffers (about 80 ps at FF), and the top's register that drives
# u_part_0 has none, so that path misses hold by about 60 ps while setup passes.
status=0
TOP_RUN="$fixture/levels/moab_pbuf" PARTITION_RUN="$fixture/levels/pbuf_partition" \
  MODE=func CORNER=FF SDC="$fixture/func.sdc" WORK="$scratch/late" \
  "$sta" -no_init -exit "$repo/scripts/flat_timing.tcl" > "$scratch/late.log" 2>&1 || status=$?
grep -E '^(pass|FAIL|cannot run)' "$scratch/late.log"
grep -q '^pass  flat setup func       FF  ' "$scratch/late.log"
grep -q '^FAIL  flat hold  func       FF  WNS     -6[0-9]\.[0-9] ps  .* 1 endpoints failing$' "$scratch/late.log"
grep -q 'u_part_0/capture' "$scratch/late/hold_path.txt"
[ "$status" -eq 1 ]

# MISSING PARASITICS
mkdir -p "$scratch/levels"
cp -r "$fixture/levels/moab_pbuf" "$fixture/levels/pbuf_partition" "$scratch/levels/"
rm "$scratch/levels/pbuf_partition/parasitics/SS.spef"
status=0
TOP_RUN="$scratch/levels/moab_pbuf" PARTITION_RUN="$scratch/levels/pbuf_partition" \
  MODE=func CORNER=SS SDC="$fixture/func.sdc" WORK="$scratch/missing" \
  "$sta" -no_init -exit "$repo/scripts/flat_timing.tcl" > "$scratch/missing.log" 2>&1 || status=$?
grep '^cannot run' "$scratch/missing.log"
grep -q '^cannot run: cannot read .*/pbuf_partition/parasitics/SS.spef$' "$scratch/missing.log"
[ "$status" -eq 2 ]
echo "flat_timing_partition_hold: the check failed as it must"
