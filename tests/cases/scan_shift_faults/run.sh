#!/bin/sh
# The scan shift simulation must fail on a chain cut in a scratch copy of the partition's netlist, on a flop
# whose scan enable is tied low (the chain is whole, so only the simulation sees it) and on a missing layout.
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"
scan="make --no-print-directory -f tools/tools.mk"
netlist=build/verif/scan/pbuf_partition/netlist.v

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# INTACT NETLIST
$scan scan-sim-pbuf_partition > "$scratch/intact.log" 2>&1 || { tail -n 5 "$scratch/intact.log"; exit 2; }

# DAMAGED COPIES
# One scan flop's scan input is tied low in the first copy, and its scan enable in the second.
python3 - "$netlist" "$scratch" <<'PY'
import pathlib, re, sys
text = pathlib.Path(sys.argv[1]).read_text()
flops = list(re.finditer(r"^ SDFH\w+ [^;]*;", text, flags=re.M))
flop = flops[len(flops) // 2]
for pin, name in (("SI", "cut.v"), ("SE", "enable.v")):
    damaged = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop.group(0))
    pathlib.Path(sys.argv[2], name).write_text(text[:flop.start()] + damaged + text[flop.end():])
PY

status=0
$scan scan-sim-pbuf_partition SCAN_BUILD="$scratch/scan" SCAN_NETLIST_pbuf_partition="$scratch/cut.v" > "$scratch/cut.log" 2>&1 || status=$?
grep -q 'is cut after' "$scratch/cut.log"
[ "$status" -ne 0 ]

status=0
$scan scan-sim-pbuf_partition SCAN_BUILD="$scratch/scan" SCAN_NETLIST_pbuf_partition="$scratch/enable.v" > "$scratch/enable.log" 2>&1 || status=$?
grep -q '^FAIL scan shift of pbuf_partition' "$scratch/enable.log"
grep -m 2 'ERROR at' "$scratch/enable.log"
[ "$status" -ne 0 ]

# NO LAYOUT
status=0
$scan scan-sim-pbuf_partition SCAN_BUILD="$scratch/scan" SCAN_DB_pbuf_partition="$scratch/none.odb" > "$scratch/none.log" 2>&1 || status=$?
grep -q 'no stitched layout' "$scratch/none.log"
[ "$status" -ne 0 ]
echo "scan_shift_faults: the scan shift simulation failed as it must"
