#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
timer=$OPENROAD_EXE
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
kit="$FLOW_HOME/platforms/asap7/lib/NLDM"
partition="$fixture/levels/pbuf_partition"

# SIGN-OFF RUNS
# The fixture's eight copies at FF. The partition's view is written from its netlist and parasitics as the
# views are, and the top's run folder holds its netlist, its parasitics and a timing session that names the
# view, as sign-off leaves them.
top="$scratch/top"
mkdir -p "$top/layout" "$top/parasitics" "$top/timing/func/FF" "$scratch/views"
cp "$fixture/levels/moab_pbuf/layout/final.v" "$top/layout/final.v"
cp "$fixture/levels/moab_pbuf/parasitics/FF.spef" "$top/parasitics/FF.spef"
cat > "$scratch/view.tcl" <<TCL
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_verilog $partition/layout/final.v
link_design pbuf_partition
read_spef $partition/parasitics/FF.spef
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pbuf_partition_ff $scratch/views/pbuf_partition_ff.lib
TCL
"$timer" -no_init -exit "$scratch/view.tcl" > "$scratch/view.log" 2>&1
grep -q 'timing_type : hold_rising;' "$scratch/views/pbuf_partition_ff.lib"

cat > "$scratch/func.sdc" <<'SDC'
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set core [at_mean_arrival clk]
set_input_delay {*}$core 100 [get_ports din]
set_output_delay {*}$core 100 [get_ports dout]
SDC

# $(check VIEW NAME) times the top through VIEW and flat into NAME, then pairs the two sessions.
check() {
  printf 'set ::so::libs [list "%s"]\n' "$1" > "$top/timing/func/FF/sta.tcl"
  for session in view flat; do
    work="$scratch/$2/func_FF/$session"
    mkdir -p "$work"
    SESSION=$session TOP_RUN="$top" PARTITION_RUN="$partition" MODE=func CORNER=FF SDC="$scratch/func.sdc" \
      WORK="$work" "$timer" -no_init -exit "$repo/scripts/view_timing_check.tcl" > "$work/session.log" 2>&1 \
      || grep '^cannot run' "$work/session.log" || true
  done
  tabulate "$2"
}

tabulate() {
  status=0
  python3 "$repo/scripts/view_timing_check.py" "$scratch/$1" --run func_FF --table "$scratch/$1/table.tsv" \
    --summary "$scratch/$1/summary.txt" > "$scratch/$1.log" 2>&1 || status=$?
  grep -E '^(pass|FAIL|cannot run)' "$scratch/$1.log" || true
  return $status
}

# $(hold_differences NAME) lists each copy's hold difference, view less flat, in ps.
hold_differences() {
  awk -F '\t' '$5 == "hold" { print $4, $9 }' "$scratch/$1/table.tsv"
}

# AS BUILT
# The view times the data pin d of every copy as flat timing does, and the clock pin is left out.
check "$scratch/views/pbuf_partition_ff.lib" built
grep -Eq '^pass  view hold  func +FF  other +8 pins ' "$scratch/built.log"
grep -Eq '^pass  view setup func +FF  other +8 pins ' "$scratch/built.log"
grep -q '^func_FF: not compared, the clock pin clk$' "$scratch/built.log"
grep -q '^func_FF: port reference clk: view u_\(return\|spine\)/CLK at .*, flat u_\(return\|spine\)/CLK at ' "$scratch/built.log"

# HOLD ARC SHIFTED
# The hold of d is made 6 ps shorter in a copy of the view, which makes the view 6 ps optimistic on every
# copy's d against flat timing.
python3 - "$scratch/views/pbuf_partition_ff.lib" "$scratch/views/shifted/pbuf_partition_ff.lib" <<'PY'
import os, re, sys
source, copy = sys.argv[1:]
text = open(source).read()
start = text.index("timing_type : hold_rising;", text.index('pin("d")'))
end = text.index("timing()", start)
shifted = re.sub(r'values\((.*?)\);', lambda table: re.sub(r"-?\d+(\.\d+)?",
    lambda number: f"{float(number.group()) - 6:g}", table.group(0)), text[start:end], flags=re.S)
os.makedirs(os.path.dirname(copy), exist_ok=True)
open(copy, "w").write(text[:start] + shifted + text[end:])
PY
status=0
check "$scratch/views/shifted/pbuf_partition_ff.lib" shifted || status=$?
grep -Eq '^FAIL  view hold  func +FF  other +8 pins  largest +\+6\.0 ps at u_part_[0-7]/d .*, 8 of 8 copies beyond 5 ps$' \
  "$scratch/shifted.log"
grep -Eq '^pass  view setup func +FF  other ' "$scratch/shifted.log"
hold_differences built > "$scratch/built.holds"
hold_differences shifted | paste -d ' ' "$scratch/built.holds" - \
  | awk '$1 != $3 || ($4 - $2) < 5.9 || ($4 - $2) > 6.1 { exit 1 }'
[ "$status" -eq 1 ]

# UNPAIRED PIN
# A pin that one session lists and the other does not
sed -i '/\tu_part_3\td\t/d' "$scratch/built/func_FF/flat/pins.tsv"
status=0
tabulate built || status=$?
grep -q '^FAIL  func_FF: u_part_3/d is an input pin of the view session only$' "$scratch/built.log"
[ "$status" -eq 1 ]

# UNPARSED ROW AND MISSING VIEW
printf 'view\tfunc\tFF\tu_part_9\td\n' >> "$scratch/built/func_FF/view/pins.tsv"
status=0
tabulate built || status=$?
grep -q '^cannot run: .*/func_FF/view/pins.tsv:[0-9]*: 5 fields, not 11$' "$scratch/built.log"
[ "$status" -eq 2 ]
status=0
check "$scratch/views/absent/pbuf_partition_ff.lib" absent || status=$?
grep -q '^cannot run: cannot read .*/absent/pbuf_partition_ff.lib$' "$scratch/absent/func_FF/view/session.log"
grep -q '^cannot run: no .*/absent/func_FF/view/pins.tsv$' "$scratch/absent.log"
[ "$status" -eq 2 ]
echo "view_timing_check_shifted_arc: the check failed as it must"
