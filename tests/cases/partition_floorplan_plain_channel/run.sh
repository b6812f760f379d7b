#!/bin/sh
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$case_dir/../../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
flow() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/pbuf_partition/config.mk" \
    DESIGN_DIR="$repo/flow/pbuf_partition" OPENROAD_EXE="$OPENROAD_EXE" NUM_CORES=4 LOG_DIR="$scratch/logs" \
    run RUN_SCRIPT="$1"
}

# MOVED COLUMN
# A layout of the placed partition with its east SRAM column 12 um from the core's east edge
MOVED_DEF="$scratch/moved.def" flow "$case_dir/move_column.tcl" > "$scratch/move.log" 2>&1
LAYOUT_DEF="$scratch/moved.def" flow "$repo/scripts/check_partition_placement.tcl" > "$scratch/check.log" 2>&1 || true

# CHECK
status=0
python3 "$repo/scripts/partition_floorplan.py" "$scratch/check.log" > "$scratch/floorplan.log" 2>&1 || status=$?
cat "$scratch/floorplan.log"
grep -q '^pass  partition utilization  ' "$scratch/floorplan.log"
grep -q '^FAIL  plain channels         widest 12\.[0-9]* um, at most 10 um$' "$scratch/floorplan.log"
[ "$status" -eq 1 ]
echo "partition_floorplan_plain_channel: the check failed as it must"
