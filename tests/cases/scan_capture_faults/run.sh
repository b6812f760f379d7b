#!/bin/sh
# The scan capture test must fail when the flop order of the last chain is reversed in a copy of the flop table,
# when the scan enable of that chain's own flops is tied high in a copy of the netlist, which shifts but never
# captures, and when those flops capture an unknown where a known value is expected. For the last, their D pins
# are left open in a copy of the netlist, and a copy of the flop table still reads the nets that drove them.
# The level is the partition by default, whose layout the continuous integration builds. The top can be given
# as the first argument, with its layout or netlist given as scan-sim takes them.
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"
level=${1:-pbuf_partition}
scan="make --no-print-directory -f tools/tools.mk"
build=${SCAN_BUILD:-${BUILD:-build}/verif/scan}/$level

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# INTACT NETLIST
$scan scan-sim-$level > "$scratch/intact.log" 2>&1 || { tail -n 5 "$scratch/intact.log"; exit 2; }
grep "^capture " "$build/sim.log"

# DAMAGED COPIES
python3 - "$build" "$scratch" "$level" <<'PY'
import json, os, pathlib, re, sys
build, scratch, level = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
table = json.loads((build / "chains.json").read_text())
last = max(table, key=int)
length = table[last]["length"]

# last chain reversed in the flop table
(scratch / "tables").mkdir()
(scratch / "tables" / "chains.svh").write_text((build / "chains.svh").read_text())
line = re.compile(rf"^(assign chain_\w+\[{last}\])\[(\d+)\]", flags=re.M)
flops = line.sub(lambda match: f"{match.group(1)}[{length - 1 - int(match.group(2))}]",
                 (build / "chain_flops.svh").read_text())
(scratch / "tables" / "chain_flops.svh").write_text(flops)

# scan enable tied high on the last chain's own flops
own = {path[0] for path, parity, output, sources in table[last]["flops"] if len(path) == 1}
if not own:
    sys.exit(f"chain {last} holds no flops of the level itself")
netlist = pathlib.Path(os.environ.get(f"SCAN_NETLIST_{level}", build / "netlist.v")).read_text()
instance = re.compile(r"^ (SDF\w+) (\\\S+|\w+)\s*\(.*?\);", flags=re.M | re.S)
tied = instance.sub(lambda match: re.sub(r"\.SE\([^)]*\)", ".SE(1'b1)", match.group(0))
                    if match.group(2) in own else match.group(0), netlist)
(scratch / "enable.v").write_text(tied)

# D pins of the same flops left open, with the expected values still read from the nets that drove them
drivers = {}
def open_pin(match):
    if match.group(2) not in own:
        return match.group(0)
    pin = re.search(r"\.D\(\s*([^()]*?)\s*\)", match.group(0))
    drivers[match.group(2)] = pin.group(1)
    return match.group(0)[:pin.start()] + ".D(capture_open)" + match.group(0)[pin.end():]
opened = instance.sub(open_pin, netlist)
header = re.search(rf"^module {level}\b.*?\);", opened, flags=re.M | re.S)
opened = opened[:header.end()] + "\n wire capture_open;" + opened[header.end():]
(scratch / "open.v").write_text(opened)
(scratch / "open_tables").mkdir()
(scratch / "open_tables" / "chains.svh").write_text((build / "chains.svh").read_text())
def net_reference(net):
    if re.match(r"\d+'", net):
        return net
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
names = {position: path[0] for position, (path, parity, output, sources) in enumerate(table[last]["flops"])
         if len(path) == 1}
following = re.compile(rf"^(assign chain_next\[{last}\]\[(\d+)\] = ~?)dut\..*$", flags=re.M)
flops = following.sub(lambda match: match.group(1) + net_reference(drivers[names[int(match.group(2))]]) + ";"
                      if int(match.group(2)) in names else match.group(0),
                      (build / "chain_flops.svh").read_text())
(scratch / "open_tables" / "chain_flops.svh").write_text(flops)
print(f"chain {last}: {length} flops reversed in the table, scan enable tied high on {len(own)}, "
      f"D pin left open on {len(drivers)}")
PY

status=0
$scan scan-sim-$level SCAN_BUILD="$scratch/scan" SCAN_TABLES_$level="$scratch/tables" > "$scratch/order.log" 2>&1 || status=$?
grep -E '^capture .* [1-9][0-9]* mismatches$' "$scratch/scan/$level/sim.log"
[ "$status" -ne 0 ]

status=0
$scan scan-sim-$level SCAN_BUILD="$scratch/scan" SCAN_NETLIST_$level="$scratch/enable.v" > "$scratch/enable.log" 2>&1 || status=$?
grep -E '^capture .* [1-9][0-9]* mismatches$' "$scratch/scan/$level/sim.log"
grep -m 2 'capture mismatch' "$scratch/scan/$level/sim.log"
if grep -q 'shifts of the pattern' "$scratch/scan/$level/sim.log"; then
  echo "the tied scan enable failed the shift test, so the capture test was not seen to fail on its own"
  exit 1
fi
[ "$status" -ne 0 ]

status=0
$scan scan-sim-$level SCAN_BUILD="$scratch/scan" SCAN_NETLIST_$level="$scratch/open.v" \
    SCAN_TABLES_$level="$scratch/open_tables" > "$scratch/open.log" 2>&1 || status=$?
grep -E '^capture .* [1-9][0-9]* mismatches$' "$scratch/scan/$level/sim.log"
grep -m 2 'capture mismatch .* shifted out x' "$scratch/scan/$level/sim.log"
if grep -q 'shifts of the pattern' "$scratch/scan/$level/sim.log"; then
  echo "the open D pins failed the shift test, so the capture test was not seen to fail on its own"
  exit 1
fi
[ "$status" -ne 0 ]
echo "scan_capture_faults: the scan capture test failed as it must"
