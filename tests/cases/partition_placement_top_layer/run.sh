#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"

# SCRATCH SETTINGS
# A copy of the partition's flow settings that routes up to M7
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
sed -E 's/^export MAX_ROUTING_LAYER( *)= M6$/export MAX_ROUTING_LAYER\1= M7/' \
  "$repo/flow/pbuf_partition/config.mk" > "$scratch/config.mk"
grep -Eq '^export MAX_ROUTING_LAYER *= M7$' "$scratch/config.mk"

# CHECK
status=0
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$scratch/config.mk" \
  DESIGN_DIR="$repo/flow/pbuf_partition" OPENROAD_EXE="$OPENROAD_EXE" \
  run RUN_SCRIPT="$repo/scripts/check_partition_placement.tcl" > "$scratch/check.log" 2>&1 || status=$?

# The check read the database and failed on the setting alone
grep -q '^pass  outline' "$scratch/check.log"
grep -q '^FAIL  routing layer setting .* M2 to M7' "$scratch/check.log"
grep -q '^Items missed: 1$' "$scratch/check.log"
[ "$status" -ne 0 ]
echo "partition_placement_top_layer: the check failed as it must"
