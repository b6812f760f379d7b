#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
: "${OPENROAD_EXE:?OPENROAD_EXE must name the router}"
timer=$OPENROAD_EXE
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export TOP_RUN="$fixture/levels/moab_pbuf" PARTITION_RUN="$fixture/levels/pbuf_partition" CORNER=SS

# MODEL OF THE FLAT DESIGN
# Written from flat timing itself, so every arc agrees with the check's own figures.
cat > "$scratch/model.tcl" <<TCL
source $repo/scripts/flat_design.tcl
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fixture_ss $scratch/model.lib
TCL
MODE=func SDC="$fixture/func.sdc" WORK="$scratch/model" \
  "$timer" -no_init -exit "$scratch/model.tcl" > "$scratch/model.log" 2>&1
grep -q 'pin("din")' "$scratch/model.lib"

run_check() {
  status=0
  MODEL="$1" MODEL_SDC="$fixture/func.sdc" WORK="$scratch/$2" \
    "$timer" -no_init -exit "$repo/scripts/timing_model_check.tcl" > "$scratch/$2.log" 2>&1 || status=$?
  grep -E '^(pass|FAIL|cannot run)' "$scratch/$2.log"
  return $status
}

run_check "$scratch/model.lib" same
grep -q '^pass  model SS setup late  .* worst   [+-]0\.00 ps' "$scratch/same.log"

# CHANGED ARC
# The setup of din to clk is made 50 ps longer.
python3 - "$scratch/model.lib" "$scratch/changed.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("din")')
group = text.index("timing_type : setup_rising;", pin)
table = text.index("values(", group)
end = text.index(");", table)
values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + 50:g}", text[table:end])
open(sys.argv[2], "w").write(text[:table] + values + text[end:])
PY
status=0
run_check "$scratch/changed.lib" changed || status=$?
grep -q '^FAIL  model SS setup late  .* worst  +50\.00 ps .* din from clk (rise)$' "$scratch/changed.log"
grep -q '^pass  model SS hold early ' "$scratch/changed.log"
[ "$status" -eq 1 ]

# MISSING MODEL
status=0
run_check "$scratch/absent.lib" absent || status=$?
grep -q '^cannot run: cannot read .*/absent.lib$' "$scratch/absent.log"
[ "$status" -eq 2 ]
echo "timing_model_changed_arc: the check failed as it must"
