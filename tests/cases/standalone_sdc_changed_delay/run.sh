#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
timer=$OPENROAD_EXE
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
platform="$FLOW_HOME/platforms/asap7"

# PARTITION OF THE FLAT FIXTURE
# Its two registers sit behind six clock buffers, and the ports count from the register nearest the mean.
cat > "$scratch/layout.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $fixture/levels/pbuf_partition/layout/final.v
link_design pbuf_partition
write_db $scratch/layout.odb
TCL
"$timer" -exit "$scratch/layout.tcl" > "$scratch/layout.log" 2>&1
mkdir -p "$scratch/project/constraints/pbuf_partition"
cat > "$scratch/project/constraints/pbuf_partition/func.sdc" <<'SDC'
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 300 [get_ports d]
set_input_delay {*}$core -min 0 [get_ports d]
set_output_delay {*}$core -max 300 [get_ports q]
set_output_delay {*}$core -min 0 [get_ports q]
SDC
export LEVEL=pbuf_partition MODE=func CORNER=SS LAYOUT="$scratch/layout.odb" \
  PARASITICS="$fixture/levels/pbuf_partition/parasitics/SS.spef" SLACKS="$scratch/slacks.tsv" \
  PROJECT_DIR="$scratch/project"
OUT="$scratch/func.sdc" "$timer" -exit "$repo/scripts/standalone_sdc.tcl" > "$scratch/write.log" 2>&1
grep '^wrote .*: 4 port delays counted from the clock ports, 0 bounds to outputs$' "$scratch/write.log"

run_check() {
  status=0
  STANDALONE="$1" "$timer" -exit "$repo/scripts/standalone_sdc.tcl" > "$scratch/$2.log" 2>&1 || status=$?
  grep -E '^(pass|FAIL)|standalone_sdc' "$scratch/$2.log" || true
  return $status
}
run_check "$scratch/func.sdc" same

# CHANGED DELAY
# The late input delay of d loses 10 ps.
awk '/^set_input_delay .* -max .*get_ports \{d\}/ { $2 = sprintf("%.4f", $2 - 10) } { print }' \
  "$scratch/func.sdc" > "$scratch/changed.sdc"
if cmp -s "$scratch/func.sdc" "$scratch/changed.sdc"; then exit 1; fi
status=0
run_check "$scratch/changed.sdc" changed || status=$?
grep -q '^FAIL  standalone sdc pbuf_partition func SS: 3 ports, largest slack change +10\.0000 ps (d)$' "$scratch/changed.log"
[ "$status" -eq 1 ]

# HELPER LEFT IN
{ echo 'source /opt/signoff/sdc.tcl'; cat "$scratch/func.sdc"; } > "$scratch/sourced.sdc"
status=0
run_check "$scratch/sourced.sdc" sourced || status=$?
grep -q "still holds 'source'" "$scratch/sourced.log"
[ "$status" -ne 0 ]
echo "standalone_sdc_changed_delay: the check failed as it must"
