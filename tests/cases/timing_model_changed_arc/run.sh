#!/bin/sh
set -eu

fixture=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$fixture/../../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
timer=$OPENROAD_EXE
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
kit="$FLOW_HOME/platforms/asap7/lib/NLDM"
libraries="$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# SIGN-OFF RUNS
# A small partition with one port of each class, in a run folder as sign-off leaves it: the session's script
# names the files it timed, and its constraints are written back in ns. The model is written in the same
# session, so that it carries the derates as the views do. A third argument takes the scan ports out.
sign_off() {
  run="$scratch/$1"
  mkdir -p "$run/layout" "$run/parasitics" "$run/timing/func/SS"
  cp "$fixture/final.v" "$run/layout/final.v"
  cp "$fixture/SS.spef" "$run/parasitics/SS.spef"
  if [ "$#" -gt 2 ]; then
    python3 - "$run/layout/final.v" "$run/parasitics/SS.spef" <<'PY'
import re, sys
netlist, parasitics = sys.argv[1:]
kept = [line for line in open(netlist).read().splitlines() if "scan_" not in line and " chain " not in line]
open(netlist, "w").write("\n".join(kept) + "\n")
text = re.sub(r"\*D_NET scan_.*?\*END\n\n?", "", open(parasitics).read(), flags=re.S)
kept = [line for line in text.splitlines() if "scan_" not in line and "chain:" not in line]
open(parasitics, "w").write("\n".join(kept) + "\n")
PY
  fi
  cat > "$run/timing/func/SS/sta.tcl" <<TCL
namespace eval ::so {}
set ::so::odb "$run/layout/final.odb"
set ::so::libs [list $(for library in $libraries; do printf '"%s" ' "$library"; done)]
set ::so::spef "$run/parasitics/SS.spef"
    set_cmd_units -time ns -capacitance fF -resistance kohm
TCL
  cat > "$scratch/$1.tcl" <<TCL
foreach library {$libraries} { read_liberty \$library }
read_verilog $run/layout/final.v
link_design pbuf_partition
read_spef $run/parasitics/SS.spef
source $2
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $run/timing/func/SS/effective.sdc
set_cmd_units -time ps -capacitance fF -resistance kohm
set_clock_latency -source 0 [all_clocks]
source $repo/flow/common/layout_commands.tcl
::layout::time_inputs_alone
write_timing_model -library_name pbuf_partition_ss $scratch/$1.lib
TCL
  LAYOUT_COMMANDS_TCL="$repo/tools/layout_commands.tcl" "$timer" -no_init -exit "$scratch/$1.tcl" > "$scratch/$1.log" 2>&1
  grep -q 'pin("pt_in\[0\]")' "$scratch/$1.lib"
}

run_check() {
  status=0
  LEVEL=pbuf_partition MODEL="$1" CORNER=SS PARTITION_RUN="$scratch/$2" WORK="$scratch/$3" \
    LAYOUT_COMMANDS_TCL="${LAYOUT_COMMANDS_TCL-$repo/tools/layout_commands.tcl}" \
    "$timer" -no_init -exit "$repo/scripts/timing_model_check.tcl" > "$scratch/$3.log" 2>&1 || status=$?
  grep -E '^(pass|FAIL|cannot run)|^ +(optimistic|pessimistic) ' "$scratch/$3.log" || true
  return $status
}

# $(change LIBRARY PIN TYPE PS COPY) adds PS to the first table of the pin's first arc of that type.
change() {
  python3 - "$@" <<'PY'
import re, sys
source, pin, kind, step, copy = sys.argv[1:]
text = open(source).read()
group = text.index(f"timing_type : {kind};", text.index(f'pin("{pin}")'))
table = text.index("values(", group)
end = text.index(");", table)
values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + float(step):g}", text[table:end])
open(copy, "w").write(text[:table] + values + text[end:])
PY
}

sign_off run "$fixture/func.sdc"
run_check "$scratch/run.lib" run same
grep -q '^pass  model pbuf_partition SS: 6 of 6 classes within 5 ps$' "$scratch/same.log"

# CHANGED ARCS
# The setup of a lane input is made 6 ps longer, which is pessimistic, and the hold of a request input 6 ps
# shorter, which is optimistic. Each must fail its own class alone.
change "$scratch/run.lib" 'pt_in[0]' setup_rising 6 "$scratch/setup.lib"
status=0
run_check "$scratch/setup.lib" run setup || status=$?
grep -q '^FAIL  model pbuf_partition SS lanes  *[0-9]* arcs, 1 beyond 5 ps$' "$scratch/setup.log"
grep -q '^ *pessimistic  setup late pt_in\[0\] from clk (rise)  model .* difference +6\.00 ps$' "$scratch/setup.log"
[ "$(grep -c '^pass  model pbuf_partition SS ' "$scratch/setup.log")" -eq 5 ]
[ "$status" -eq 1 ]

change "$scratch/run.lib" wcmd_valid hold_rising -6 "$scratch/hold.lib"
status=0
run_check "$scratch/hold.lib" run hold || status=$?
grep -q '^FAIL  model pbuf_partition SS request  *[0-9]* arcs, 1 beyond 5 ps$' "$scratch/hold.log"
grep -q '^ *optimistic  *hold early wcmd_valid from clk (rise)  model .* difference -6\.00 ps$' "$scratch/hold.log"
[ "$status" -eq 1 ]

# CLASS WITHOUT ARCS
# Without the scan ports and their register, neither the model nor flat timing has a scan arc.
sign_off no_scan "$fixture/func.sdc" without_scan
status=0
run_check "$scratch/no_scan.lib" no_scan no_scan_check || status=$?
grep -q '^FAIL  model pbuf_partition SS scan and test 0 arcs, none to compare$' "$scratch/no_scan_check.log"
[ "$status" -eq 1 ]

# MISSING MODEL
status=0
run_check "$scratch/absent.lib" run absent || status=$?
grep -q '^cannot run: cannot read .*/absent.lib$' "$scratch/absent.log"
[ "$status" -eq 2 ]

# MISSING LAYOUT COMMANDS
# Without them flat timing would join the inputs that carry one signal, which sign-off's timer never does.
status=0
LAYOUT_COMMANDS_TCL= run_check "$scratch/run.lib" run no_commands || status=$?
grep -q '^cannot run: FLW-0873$' "$scratch/no_commands.log"
[ "$status" -eq 2 ]
echo "timing_model_changed_arc: the check failed as it must"
