#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
sta=${STA:-sta}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# PARTITION CLOCKED LATE
# The copies' flops arrive about 80 ps after the top's two port registers, so the mean arrival L lies near
# the partitions' flops and the top's registers are far from it. The top's tree does not reach the copies'
# pins early by their insertion delay.
status=0
TOP_RUN="$fixture/levels/moab_pbuf" PARTITION_RUN="$fixture/levels/pbuf_partition" \
  MODE=func CORNER=FF SDC="$fixture/func.sdc" WORK="$scratch/late" \
  "$sta" -no_init -exit "$repo/scripts/clock_arrival.tcl" > "$scratch/late.log" 2>&1 || status=$?
grep -E '^(pass|FAIL|cannot run)' "$scratch/late.log"
grep -q '^FAIL  moab_pbuf ports  clk         2 registers  insertion     0\.0 to     0\.0 ps' "$scratch/late.log"
grep -q '^pass  u_part_3         clk         2 registers  insertion    8[0-9]\.[0-9] to ' "$scratch/late.log"
grep -q '^pass  u_part_3         clk pin ' "$scratch/late.log"
grep -q '^moab_pbuf ports	clk	0\.0	-7[0-9]\.[0-9]	u_spine/CLK$' "$scratch/late/clock_arrival_registers.txt"
[ "$status" -eq 1 ]
echo "clock_arrival_partition_late: the check failed as it must"
