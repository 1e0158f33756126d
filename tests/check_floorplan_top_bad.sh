#!/usr/bin/env bash
# ============================================================================
# check_floorplan_top_bad.sh : top floorplan check must reject bad layouts
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/top/place_repaired.def}
views=${TOP_VIEWS:-$root/build/top/engine_views}
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
bank=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
engine=$views/bse_engine.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$placed" "$engine"; do
  if [[ ! -f $file ]]; then
    echo "missing $file: run top-place first"
    exit 1
  fi
done

passed=0
failed=0

# $1 case name, $2 text the check must print; the bad DEF is $work/$1.def
expect_rejected() {
  local name=$1 text=$2 status
  if cmp -s "$placed" "$work/$name.def"; then
    echo "$name: the bad input equals the good one"
    failed=$((failed + 1))
    return
  fi
  set +e
  python3 "$root/scripts/check_floorplan_top.py" --def "$work/$name.def" \
    --lef "$kit/sg13g2_tech.lef" "$kit/sg13g2_stdcell.lef" "$bank" "$engine" \
    --config "$root/flow/top/config.mk" > "$work/$name.txt" 2>&1
  status=$?
  set -e
  if [[ $status -ne 0 ]] && grep -qF "$text" "$work/$name.txt"; then
    echo "$name: rejected as expected"
    passed=$((passed + 1))
  else
    echo "$name: not rejected (exit $status)"
    cat "$work/$name.txt"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Engine 3 moved east, so that its channel to engine 2 is 60 um
# ----------------------------------------------------------------------------
width=$(awk '$1 == "SIZE" { print $2; exit }' "$engine")
awk -v width="$width" '
  /^UNITS DISTANCE MICRONS/ { dbu = $4 }
  FNR == NR {
    if ($2 ~ /^g_band\\\[2\\\]\.u_engine$/ && $3 == "bse_engine") { east2 = $7 + width * dbu }
    next
  }
  $2 ~ /^g_band\\\[3\\\]\.u_engine$/ && $3 == "bse_engine" { $7 = east2 + 60 * dbu; $0 = "    " $0 }
  { print }
' "$placed" "$placed" > "$work/wide_channel.def"
expect_rejected wide_channel "channel between engines 2 and 3 is 60.00 um"

# ----------------------------------------------------------------------------
# Bank 1 mirrored, so that its pins face up
# ----------------------------------------------------------------------------
awk '
  $2 ~ /^g_band\\\[1\\\]\.u_sink\.u_bank\.u_macro$/ && $10 == "N" { $10 = "FS"; $0 = "    " $0 }
  { print }
' "$placed" > "$work/bank_up.def"
expect_rejected bank_up "bank 1 (FS) has its pins facing up"

# ----------------------------------------------------------------------------
# A pixel pin on the north edge
# ----------------------------------------------------------------------------
awk '
  /^DIEAREA/ { top = $8 }
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && /^ *- / { inside = ($2 == "pix_data[5]") }
  inside && /(PLACED|FIXED) \(/ {
    for (i = 1; i <= NF; i++) {
      if ($i == "PLACED" || $i == "FIXED") { $(i + 3) = top }
    }
    $0 = "        " $0
    inside = 0
  }
  { print }
' "$placed" > "$work/pixel_north.def"
expect_rejected pixel_north "pin pix_data[5] on the north edge, not the south edge"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
