#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : floorplan check must reject a turned SRAM
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/engine/place.def}
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [[ ! -f $placed ]]; then
  echo "no placed engine at $placed"
  exit 1
fi

# Turn the first SRAM of the column so that its pins face away from the core.
awk '!turned && /RM_IHPSG13_2P_256x32_c2_bm_bist \+ (PLACED|FIXED)/ {
  if (!sub(/\) FS ;/, ") N ;")) sub(/\) N ;/, ") FS ;")
  turned = 1
}
{ print }' "$placed" > "$work/turned.def"

if cmp -s "$placed" "$work/turned.def"; then
  echo "no SRAM was turned in the bad input"
  exit 1
fi

set +e
python3 "$root/scripts/check_floorplan.py" --def "$work/turned.def" \
  --lef "$kit/sg13g2_tech.lef" "$kit/sg13g2_stdcell.lef" "$sram" \
  --config "$root/flow/engine/config.mk" > "$work/report.txt"
status=$?
set -e
cat "$work/report.txt"

if [[ $status -ne 0 ]] && grep -q "away from the logic core" "$work/report.txt"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
