#!/bin/sh
# The flow-stage check must fail on a constraint that names nothing, an unconstrained input, a macro moved onto
# its neighbour and a supply net without its vias, each made in a scratch copy of the partition's placed stage.
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
work=${WORK_HOME:-$repo/build/pbuf_partition}
results=$work/results/asap7/pbuf_partition/base
[ -r "$results/3_place.odb" ] || { echo "flow_stage_faults: no placed partition in $results"; exit 2; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# BAD CONSTRAINTS
cat > "$scratch/bad.sdc" <<SDC
source $repo/flow/pbuf_partition/constraints.sdc
set_input_delay 100 -clock clk [get_ports no_such_port]
unset_output_delay -clock clk [get_ports rret_valid]
SDC

# BAD LAYOUT
cat > "$scratch/damage.tcl" <<TCL
read_db $results/3_place.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if { [[\$inst getMaster] isBlock] } { set macro \$inst; break }
}
set origin [\$macro getOrigin]
\$macro setPlacementStatus PLACED
\$macro setOrigin [expr { [lindex \$origin 0] + 30000 }] [lindex \$origin 1]
\$macro setPlacementStatus FIRM
set vss [\$block findNet VSS]
foreach swire [\$vss getSWires] {
  foreach box [\$swire getWires] {
    if { [\$box isVia] } { odb::dbSBox_destroy \$box }
  }
}
write_db $scratch/damaged.odb
exit
TCL
"$OPENROAD_EXE" -exit "$scratch/damage.tcl" > "$scratch/damage.log" 2>&1 || { tail -n 5 "$scratch/damage.log"; exit 2; }
cp "$scratch/damaged.odb" "$results/zz_damaged.odb"
trap 'rm -rf "$scratch"; rm -f "$results/zz_damaged.odb"' EXIT

status=0
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/pbuf_partition/config.mk" \
  WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" SDC_FILE="$scratch/bad.sdc" CHECK_STAGE=zz_damaged \
  run RUN_SCRIPT="$repo/scripts/check_flow_stage.tcl" > "$scratch/check.log" 2>&1 || status=$?
cat "$scratch/check.log" | grep -E '^(pass|FAIL|Items)' || true

grep -q '^FAIL  constraints match' "$scratch/check.log"
grep -q '^FAIL  endpoints constrained' "$scratch/check.log"
grep -q '^FAIL  macros legal .*overlaps' "$scratch/check.log"
grep -q '^FAIL  supply VSS' "$scratch/check.log"
grep -q '^pass  supply VDD' "$scratch/check.log"
[ "$status" -ne 0 ]
echo "flow_stage_faults: the check failed as it must"
