#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
sta=${STA:-sta}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# PORT REFERENCE OF THE TOP
# The copies' flops arrive about 80 ps after the top's two registers and outnumber them, so the mean arrival
# of all registers lies near the copies. Sign-off sees the copies as macros and counts the port budgets from
# u_return or u_spine. Counted from there, dout misses setup by about 24 ps, and from a copy's flop it
# would pass by about 58 ps. Both branches of the helper are run, OpenSTA's and the router's.
for timer in "$sta" "$OPENROAD_EXE"; do
  name=$(basename "$timer")
  status=0
  TOP_RUN="$fixture/levels/moab_pbuf" PARTITION_RUN="$fixture/levels/pbuf_partition" \
    MODE=func CORNER=FF SDC="$case_dir/func.sdc" WORK="$scratch/$name" \
    "$timer" -no_init -exit "$repo/scripts/flat_timing.tcl" > "$scratch/$name.log" 2>&1 || status=$?
  grep -E '^(pass|FAIL|cannot run|port reference)' "$scratch/$name.log"
  if grep -q '^port reference clk u_part_' "$scratch/$name.log"; then exit 1; fi
  grep -q '^port reference clk u_\(return\|spine\)/CLK$' "$scratch/$name.log"
  grep -q '^FAIL  flat setup func       FF  WNS     -2[0-9]\.[0-9] ps  .* 1 endpoints failing$' "$scratch/$name.log"
  grep -q '^Endpoint: dout (output port clocked by clk)$' "$scratch/$name/setup_path.txt"
  grep -q '^FAIL  flat hold  func       FF  .* 1 endpoints failing$' "$scratch/$name.log"
  [ "$status" -eq 1 ]
done
echo "flat_timing_port_reference: the check failed as it must"
