#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : engine floorplan check must reject bad layouts
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$root/build/engine/place_repaired.def}
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
config=$root/flow/engine/config.mk
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [[ ! -f $placed ]]; then
  echo "no placed engine at $placed"
  exit 1
fi

# Work on a copy, since the flow may rewrite the placed DEF meanwhile.
cp "$placed" "$work/placed.def"
placed=$work/placed.def

# $1 DEF, $2 config, $3 report
run_check() {
  python3 "$root/scripts/check_floorplan.py" --def "$1" \
    --lef "$kit/sg13g2_tech.lef" "$kit/sg13g2_stdcell.lef" "$sram" \
    --config "$2" > "$3" 2>&1
}

set +e
run_check "$placed" "$config" "$work/good.txt"
set -e
echo "good input: $(tail -1 "$work/good.txt")"

passed=0
failed=0

# $1 case name, $2 text the check must print, $3 config if not the flow's;
# the bad DEF is $work/$1.def where it exists, else the placed one.
expect_rejected() {
  local name=$1 text=$2 settings=${3:-$config} status
  local input=$work/$name.def
  [[ -f $input ]] || input=$placed
  if [[ $settings == "$config" ]] && cmp -s "$placed" "$input"; then
    echo "$name: the bad input equals the good one"
    failed=$((failed + 1))
    return
  fi
  if grep -qF -- "$text" "$work/good.txt"; then
    echo "$name: the good input already gives \"$text\""
    failed=$((failed + 1))
    return
  fi
  set +e
  run_check "$input" "$settings" "$work/$name.txt"
  status=$?
  set -e
  if [[ $status -ne 0 ]] && grep -qF -- "$text" "$work/$name.txt"; then
    echo "$name: rejected as expected"
    passed=$((passed + 1))
  else
    echo "$name: not rejected (exit $status)"
    cat "$work/$name.txt"
    failed=$((failed + 1))
  fi
}

# Instance name of SRAM $1
sram_name() {
  printf 'u_line_buffer.g_sram\\[%d\\].u_sram.u_macro' "$1"
}

# SRAM length and width in database units
dbu=$(awk '/^UNITS DISTANCE MICRONS/ { print $4; exit }' "$placed")
read -r along across < <(awk -v dbu="$dbu" '$1 == "SIZE" { printf "%d %d\n", $2 * dbu + 0.5, $4 * dbu + 0.5; exit }' "$sram")

# ----------------------------------------------------------------------------
# West SRAM turned, so that its pins face the west edge of the core
# ----------------------------------------------------------------------------
name=$(sram_name 0) awk '
  $1 == "-" && $2 == ENVIRON["name"] && $4 == "+" && $10 == "W" { $10 = "E"; $0 = "    " $0 }
  { print }
' "$placed" > "$work/turned_west.def"
expect_rejected turned_west "$(sram_name 0) (E) has its pins facing west, away from the logic core"

# ----------------------------------------------------------------------------
# East SRAM turned, so that its pins face the back of the middle one
# ----------------------------------------------------------------------------
name=$(sram_name 2) awk '
  $1 == "-" && $2 == ENVIRON["name"] && $4 == "+" && $10 == "W" { $10 = "E"; $0 = "    " $0 }
  { print }
' "$placed" > "$work/turned_back.def"
expect_rejected turned_back "$(sram_name 2) (E) has its pins facing west, away from the logic core, onto a side of $(sram_name 1)"

# ----------------------------------------------------------------------------
# Middle SRAM, its keep-out and its fence moved 12 um west
# ----------------------------------------------------------------------------
# The channel to the west SRAM becomes 48.31 um.
name=$(sram_name 1) awk -v along="$along" -v across="$across" '
  /^UNITS DISTANCE MICRONS/ { shift = 12 * $4 }
  FNR == NR {
    if ($1 == "-" && $2 == ENVIRON["name"] && $4 == "+") { west = $7; south = $8 }
    next
  }
  $1 == "-" && $2 == ENVIRON["name"] && $4 == "+" { $7 -= shift; $0 = "    " $0 }
  /^    - PLACEMENT RECT/ && $5 <= west && $9 >= west + across && $6 <= south && $10 >= south + along {
    $5 -= shift; $9 -= shift; $0 = "    " $0
  }
  /^    - pins_u_line_buffer_g_sram_1__u_sram_u_macro \(/ { $4 -= shift; $8 -= shift; $0 = "    " $0 }
  { print }
' "$placed" "$placed" > "$work/narrow_channel.def"
expect_rejected narrow_channel "$(sram_name 1): channel to $(sram_name 0) is 48.31 um, less than 50"

# ----------------------------------------------------------------------------
# Hard blockage in the shared channel of the south row
# ----------------------------------------------------------------------------
awk '
  { print }
  /^BLOCKAGES/ { print "    - PLACEMENT RECT ( 170000 100000 ) ( 175000 200000 ) ;" }
' "$placed" > "$work/channel_blocked.def"
expect_rejected channel_blocked "$(sram_name 0): its east pin edge faces a hard blockage 28.23 um away"

# ----------------------------------------------------------------------------
# East SRAM moved onto the middle one
# ----------------------------------------------------------------------------
name=$(sram_name 2) awk '
  $1 == "-" && $2 == ENVIRON["name"] && $4 == "+" { $7 = 330000; $0 = "    " $0 }
  { print }
' "$placed" > "$work/overlap.def"
expect_rejected overlap "$(sram_name 2) overlaps $(sram_name 1)"

# ----------------------------------------------------------------------------
# Metal5 supply strap across an SRAM of the north row
# ----------------------------------------------------------------------------
awk '
  /^SPECIALNETS/ { special = 1 }
  { print }
  special && /\+ ROUTED / {
    print "      NEW Metal5 3200 + SHAPE STRIPE ( 4800 1000000 ) ( 141770 1000000 )"
    special = 0
  }
' "$placed" > "$work/strap.def"
expect_rejected strap "$(sram_name 3): 1 Metal5 supply shapes over it"

# ----------------------------------------------------------------------------
# Engine grid without its Metal5 straps
# ----------------------------------------------------------------------------
sed -E '/^ *NEW Metal5 1800 \+ SHAPE STRIPE /d' "$placed" > "$work/no_metal5_grid.def"
expect_rejected no_metal5_grid "grid: VDD has no Metal5 strap across the logic core"

# ----------------------------------------------------------------------------
# One Metal5 strap of VDD left out, and one cut short
# ----------------------------------------------------------------------------
awk '
  /^ *NEW Metal5 1800 \+ SHAPE STRIPE / && ++straps == 2 { next }
  { print }
' "$placed" > "$work/metal5_gap.def"
expect_rejected metal5_gap "grid: Metal5 straps of VDD leave a gap of 120.96 um, more than 64.0"

awk '
  /^ *NEW Metal5 1800 \+ SHAPE STRIPE / && ++straps == 3 { $12 = 700000; $0 = "      " $0 }
  { print }
' "$placed" > "$work/metal5_short.def"
expect_rejected metal5_short "grid: 1 Metal5 straps of VDD do not reach from the SRAM block to the core edge"

# ----------------------------------------------------------------------------
# No special nets
# ----------------------------------------------------------------------------
awk '
  /^SPECIALNETS/ { skip = 1 }
  !skip { print }
  /^END SPECIALNETS/ { skip = 0 }
' "$placed" > "$work/no_special.def"
expect_rejected no_special "no special nets in the DEF to check Metal5 over the SRAMs"

# ----------------------------------------------------------------------------
# Keep-out of the north-east SRAM removed
# ----------------------------------------------------------------------------
name=$(sram_name 5) awk -v along="$along" -v across="$across" '
  FNR == NR {
    if ($1 == "-" && $2 == ENVIRON["name"] && $4 == "+") { west = $7; south = $8 }
    next
  }
  /^    - PLACEMENT RECT/ && $5 <= west && $9 >= west + across && $6 <= south && $10 >= south + along { next }
  { print }
' "$placed" "$placed" > "$work/no_keepout.def"
expect_rejected no_keepout "$(sram_name 5): no hard placement keep-out of 1 um around it"

# ----------------------------------------------------------------------------
# A cell under the west SRAM
# ----------------------------------------------------------------------------
awk '
  /^COMPONENTS/ { components = 1 }
  components && !moved && $3 ~ /^sg13g2_(nand|nor|xor|xnor|a2|o2|mux)/ && $5 == "PLACED" {
    $7 = 50000; $8 = 300000; $0 = "    " $0; moved = 1
  }
  { print }
' "$placed" > "$work/cell_in_keepout.def"
expect_rejected cell_in_keepout "1 cells sit in keep-outs or macros"

# ----------------------------------------------------------------------------
# Fence of the east SRAM removed
# ----------------------------------------------------------------------------
awk '!/^    - pins_u_line_buffer_g_sram_2__u_sram_u_macro \(/' "$placed" > "$work/no_fence.def"
expect_rejected no_fence "$(sram_name 2): no fence of its pin cells along its east edge"

# ----------------------------------------------------------------------------
# Keep-out of the east SRAM widened over its fence
# ----------------------------------------------------------------------------
name=$(sram_name 2) awk -v along="$along" -v across="$across" '
  FNR == NR {
    if ($1 == "-" && $2 == ENVIRON["name"] && $4 == "+") { west = $7; south = $8 }
    next
  }
  /^    - PLACEMENT RECT/ && $5 <= west && $9 >= west + across && $6 <= south && $10 >= south + along {
    $9 += 8000; $0 = "    " $0
  }
  { print }
' "$placed" "$placed" > "$work/fence_covered.def"
expect_rejected fence_covered "fence pins_u_line_buffer_g_sram_2__u_sram_u_macro lies partly under a hard blockage"

# ----------------------------------------------------------------------------
# A logic cell moved into the fence of the east SRAM
# ----------------------------------------------------------------------------
awk '
  /^COMPONENTS/ { components = 1 }
  components && !moved && $3 ~ /^sg13g2_(nand|nor|xor|xnor|a2|o2|mux)/ && $5 == "PLACED" {
    $7 = 490080; $8 = 302400; $0 = "    " $0; moved = 1
  }
  { print }
' "$placed" > "$work/intruder.def"
expect_rejected intruder "1 cells sit in fences they don't belong to"

# ----------------------------------------------------------------------------
# A capture flop taken out of its fence group
# ----------------------------------------------------------------------------
awk '
  /^GROUPS/ { groups = 1 }
  groups && !dropped {
    for (field = 1; field <= NF; field++) {
      if ($field ~ /^u_line_buffer\.capture_a.*_DFF_P_$/) { $field = ""; dropped = 1; $0 = "         " $0; break }
    }
  }
  { print }
' "$placed" > "$work/unheld_flop.def"
expect_rejected unheld_flop "1 of its pin flops are not held by its fence"

# ----------------------------------------------------------------------------
# SRAM data outputs left unconnected
# ----------------------------------------------------------------------------
sed -E '/^NETS /,/^END NETS/ s/\( [^ ]+u_macro [AB]_DOUT\[[0-9]+\] \) //' "$placed" > "$work/no_outputs.def"
expect_rejected no_outputs "no SRAM output net found to measure capture flops"

# ----------------------------------------------------------------------------
# Five SRAMs
# ----------------------------------------------------------------------------
name=$(sram_name 4) awk '!($1 == "-" && $2 == ENVIRON["name"] && $4 == "+")' "$placed" > "$work/five_srams.def"
expect_rejected five_srams "expected 6 SRAMs, found 5"

# ----------------------------------------------------------------------------
# A link pin west of the side strip, and a pixel pin on the north edge
# ----------------------------------------------------------------------------
awk '
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && $1 == "-" { pin = $2 }
  pins && pin == "cand_valid" && $2 == "PLACED" { $4 = 400080; $0 = "        " $0 }
  { print }
' "$placed" > "$work/pin_west.def"
expect_rejected pin_west "pin cand_valid at x = 400.08 um lies west of the side strip (717.63 um)"

awk '
  /^DIEAREA/ { top = $8 }
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && $1 == "-" { pin = $2 }
  pins && pin == "pix_valid" && $2 == "PLACED" { $5 = top - 360; $0 = "        " $0 }
  { print }
' "$placed" > "$work/pin_north.def"
expect_rejected pin_north "pin pix_valid on the north edge, not the south edge"

# ----------------------------------------------------------------------------
# Supply pin on Metal5
# ----------------------------------------------------------------------------
awk '
  /^PINS / { pins = 1 }
  pins && $1 == "-" && $2 == "VDD" { supply = 1 }
  supply && $2 == "LAYER" && $3 == "TopMetal1" { $3 = "Metal5"; $0 = "        " $0; supply = 0 }
  { print }
' "$placed" > "$work/supply_pin.def"
expect_rejected supply_pin "supply pin VDD on Metal5, not TopMetal1"

# ----------------------------------------------------------------------------
# Signal wire on TopMetal1
# ----------------------------------------------------------------------------
awk '
  /^NETS / { nets = 1 }
  nets && !wired && $1 == "-" && / \+ USE SIGNAL ;$/ {
    sub(/ \+ USE SIGNAL ;$/, " + ROUTED TopMetal1 0 ( 600000 600000 ) ( 600000 640000 ) + USE SIGNAL ;")
    wired = 1
  }
  { print }
' "$placed" > "$work/high_wire.def"
expect_rejected high_wire "signal wires on TopMetal1"

# ----------------------------------------------------------------------------
# Routing settings: top layer lowered, and the included file missing
# ----------------------------------------------------------------------------
mkdir -p "$work/lowered" "$work/missing"
cp "$config" "$work/lowered/config.mk"
sed 's/^\(export MAX_ROUTING_LAYER *= *\)Metal5$/\1Metal4/' "$root/flow/engine/back.mk" > "$work/lowered/back.mk"
expect_rejected lowered "MAX_ROUTING_LAYER is Metal4, not Metal5" "$work/lowered/config.mk"

cp "$config" "$work/missing/config.mk"
expect_rejected missing "included file $work/missing/back.mk is missing" "$work/missing/config.mk"

# ----------------------------------------------------------------------------
# A copy of every sixth cell added
# ----------------------------------------------------------------------------
awk '
  /^COMPONENTS/ { components = 1 }
  /^END COMPONENTS/ { components = 0 }
  { print }
  components && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_(fill|decap)/ && ++count % 6 == 0 {
    $2 = $2 "_copy"; print "    " $0
  }
' "$placed" > "$work/dense.def"
expect_rejected dense "is above 62.0% by"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
