#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# VSS ON M9 ONLY
# VDD has its straps on both grid layers, VSS has lost its M8 straps.
cat > "$scratch/block.lef" <<'LEF'
MACRO block
  SIZE 20.000 BY 10.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.000 0.000 2.400 10.000 ;
      LAYER M8 ;
        RECT 0.000 1.000 20.000 2.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.000 0.000 7.400 10.000 ;
    END
  END VSS
  OBS
    LAYER M7 ;
     RECT 0 0 20.000 10.000 ;
    LAYER M8 ;
     RECT 0 0 20.000 10.000 ;
  END
END block
LEF
status=0
python3 "$repo/scripts/abstract_supply.py" "$scratch/block.lef" "$scratch/out.lef" \
  --layer M8 --layer M9 --net VDD --net VSS > "$scratch/missing.log" 2>&1 || status=$?
cat "$scratch/missing.log"
grep -q '^FAIL  VSS has no shape on M8$' "$scratch/missing.log"
if grep -q 'VDD has no shape' "$scratch/missing.log"; then exit 1; fi
[ "$status" -eq 1 ]
[ ! -e "$scratch/out.lef" ]
echo "abstract_supply_missing_layer: the check failed as it must"
