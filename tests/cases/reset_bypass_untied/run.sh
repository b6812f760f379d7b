#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
netlist=${SYNTH_NETLIST:-$repo/build/synth/moab_pbuf/synth.v}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

liberty=""
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*; do
  liberty="$liberty --liberty $file"
done

# UNTIED BYPASS
# The core bypass cell reads test_mode and takes the core synchronizer's output on two pins, and rst_n or its
# complement on others. The second of the synchronizer's pins is tied to 0 in a scratch copy, so that with
# test_mode = 0 the output is the synchronized reset and a raw form of rst_n.
python3 - "$netlist" "$scratch/untied.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"^\s*\w+\s+\\u_test_control\.u_core_reset_sync\.sync_n\S*\s*\((.*?)\);", text, re.S | re.M)
output = flop and re.search(r"\.QN?\(\s*([^()\s]+)\s*\)", flop.group(1))
if not output:
    sys.exit("the core synchronizer's last flop and its output are not where the case expects them")
synchronized = {output.group(1)}
cells = list(re.finditer(r"^(\s*(\w+)\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", text, re.S | re.M))
# Synthesis may read the flop's output through one inverter or buffer.
for cell in cells:
    if re.match(r"(INV|BUF)", cell.group(2)):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", cell.group(3)))
        if pins.get("A") == output.group(1):
            synchronized.add(pins.get("Y"))
found = []
for match in cells:
    pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))
    nets = [net for _, net in pins]
    twice = [net for net in synchronized if nets.count(net) == 2]
    if "test_mode" in nets and len(twice) == 1:
        found.append((match, twice[0], pins))
if len(found) != 1:
    sys.exit(f"{len(found)} cells read test_mode and the synchronized reset ({', '.join(sorted(synchronized))}) twice, where the case expects one")
match, net, pins = found[0]
pin = [name for name, value in pins if value == net][-1]
body = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b0)", match.group(3))
open(sys.argv[2], "w").write(text[:match.start(3)] + body + text[match.end(3):])
print(f"untied pin {pin} of {match.group(1).split()[1]} from {net}")
PY
status=0
python3 "$repo/scripts/reset_bypass_proof.py" "$scratch/untied.v" $liberty \
  --synchronizer u_test_control.u_core_reset_sync=rst_n --synchronizer u_test_control.u_reg_reset_sync=reg_rst_n \
  > "$scratch/untied.log" 2>&1 || status=$?
cat "$scratch/untied.log"
grep -q '^  FAIL    bypass output .* depends on rst_n with test_mode = 0$' "$scratch/untied.log"
grep -q '^    counterexample: test_mode=0 D=[01] rst_n=[01] gives ' "$scratch/untied.log"
grep -q '^  proved  bypass output .* does not depend on reg_rst_n$' "$scratch/untied.log"
grep -q '^FAIL reset bypass proof$' "$scratch/untied.log"
[ "$status" -eq 1 ]

# RAW RESET AT A REGISTER
# The first column reset register takes rst_n itself, outside the bypass.
python3 - "$netlist" "$scratch/direct.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^\s*\w+\s+\\u_test_control\.column_rst_n\[0\]\S*\s*\((.*?)\);", text, re.S | re.M)
if not match or len(re.findall(r"\.D\(", match.group(1))) != 1:
    sys.exit("the first column reset register is not where the case expects it")
body = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(rst_n)", match.group(1))
open(sys.argv[2], "w").write(text[:match.start(1)] + body + text[match.end(1):])
PY
status=0
python3 "$repo/scripts/reset_bypass_proof.py" "$scratch/direct.v" $liberty \
  --synchronizer u_test_control.u_core_reset_sync=rst_n > "$scratch/direct.log" 2>&1 || status=$?
cat "$scratch/direct.log"
grep -q "^  FAIL    rst_n reaches 1 pin(s) other than the synchronizer's flops and these nets: u_test_control.column_rst_n\[0\]\S*/D$" \
  "$scratch/direct.log"
grep -q '^FAIL reset bypass proof$' "$scratch/direct.log"
[ "$status" -eq 1 ]

# NO SUCH SYNCHRONIZER
status=0
python3 "$repo/scripts/reset_bypass_proof.py" "$netlist" $liberty \
  --synchronizer u_test_control.u_missing_reset_sync=rst_n > "$scratch/missing.log" 2>&1 || status=$?
cat "$scratch/missing.log"
grep -q '^cannot run: no flops under u_test_control.u_missing_reset_sync$' "$scratch/missing.log"
[ "$status" -eq 2 ]
echo "reset_bypass_untied: the proof failed as it must"
