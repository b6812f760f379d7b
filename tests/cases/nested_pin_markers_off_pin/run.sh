#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# A MIRRORED COPY WITH ONE MACRO
# The block is 20 x 10 um with a 4 x 2 um macro at (2, 1), whose M4 pin runs along its bottom edge. The copy
# stands at (100, 50), mirrored about its horizontal axis, so the pin's top-level y is 50 + 10 - 1 - 0.2.
mkdir -p "$scratch/signoff/drc"
cat > "$scratch/macro.lef" <<'LEF'
MACRO ram
  SIZE 4.000 BY 2.000 ;
  PIN VDD
    PORT
      LAYER M4 ;
      RECT 0.000 0.000 4.000 0.200 ;
    END
  END VDD
END ram
LEF
cat > "$scratch/block.def" <<'DEF'
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_ram ram + FIXED ( 2000 1000 ) N ;
END COMPONENTS
DEF
cat > "$scratch/top.def" <<'DEF'
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 1 ;
    - u_copy block + FIXED ( 100000 50000 ) FS ;
END COMPONENTS
DEF
cat > "$scratch/signoff/report.json" <<'JSON'
{"checks": {"drc": {"status": "fail", "items": [{"name": "rule/M4.W.3", "status": "fail", "text": ""}]}}}
JSON
# The first marker lies on the pin. The second lies in the same copy, 0.5 um above the macro.
printf 'M4.W.3 103.0 58.8 103.0 58.9\nM4.W.3 103.0 56.4 103.0 56.5\n' > "$scratch/signoff/drc/violations.txt"

check() {
  python3 "$repo/scripts/nested_pin_markers.py" --signoff "$scratch/signoff" --top-def "$scratch/top.def" \
    --block "block=$scratch/block.def" --lef "$scratch/macro.lef" > "$scratch/$1.log" 2>&1
}
status=0
check offpin || status=$?
cat "$scratch/offpin.log"
grep -q '^FAIL  M4.W.3: 1 of 2 markers lie on M4 pins of ram inside block$' "$scratch/offpin.log"
grep -q '^    off a pin: (103.000, 56.400) to (103.000, 56.500)$' "$scratch/offpin.log"
grep -q '^FAIL nested pin markers$' "$scratch/offpin.log"
[ "$status" -eq 1 ]

# NO FAILED RULE
printf '{"checks": {"drc": {"status": "pass", "items": []}}}\n' > "$scratch/signoff/report.json"
status=0
check none || status=$?
cat "$scratch/none.log"
grep -q '^cannot run: the drc check failed no rule$' "$scratch/none.log"
[ "$status" -eq 2 ]
echo "nested_pin_markers_off_pin: the check failed as it must"
