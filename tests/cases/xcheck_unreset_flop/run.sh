#!/bin/sh
# The four-state check must fail on a scratch copy of the RTL in which the allocator's self-test flag has lost
# its reset, so that wr_ready stays unknown after the resets.
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# SCRATCH RTL
mkdir "$scratch/rtl"
cp rtl/*.sv "$scratch/rtl/"
python3 - "$scratch/rtl/pbuf_bank_state.sv" <<'PY'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
reset = "      self_tested <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit("the self-test flag's reset is not where the case expects it")
path.write_text(text.replace(reset, ""))
PY
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$scratch/rtl/#g")

# CHECK
status=0
make --no-print-directory -f tools/tools.mk xcheck-rtl XCHECK_BUILD="$scratch/xcheck" XCHECK_RTL="$files" \
  > "$scratch/check.log" 2>&1 || status=$?
grep -q 'wr_ready is unknown' "$scratch/xcheck/rtl.log"
grep -q '^FAIL four-state check' "$scratch/check.log"
[ "$status" -ne 0 ]
echo "xcheck_unreset_flop: the four-state check failed as it must"
