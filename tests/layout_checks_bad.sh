#!/usr/bin/env bash
# ============================================================================
# layout_checks_bad.sh : layout checks must fail on broken copies
# ============================================================================
# Usage: tests/layout_checks_bad.sh [ENGINE_BUILD]
# Each case breaks one input of the routed engine's checks and expects the
# check it aims at to fail with a given text. LAYOUT_CHECKS_WORK names another
# work folder.

set -u
cd "$(dirname "$0")/.."
root=$PWD

engine=${1:-$root/build/engine}
work=${LAYOUT_CHECKS_WORK:-$root/build/layout-checks/bad}
reports=$engine/flow/reports/ihp-sg13g2/bse_engine/route
rm -rf "$work"
mkdir -p "$work/inputs"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
# Copied first, since the flow may rewrite them meanwhile.
sources=("$engine/final/bse_engine.def" "$engine/final/bse_engine.spef" \
  "$root/constraints/bse_engine.sdc" "$reports/5_route_drc.rpt" \
  "$reports/5_route_repair_drc.rpt" "$engine/flow/logs/ihp-sg13g2/bse_engine/route/5_2_route.log")
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "0 passed, 1 failed: missing $file (route the engine first)"
    exit 1
  fi
  cp "$file" "$work/inputs/"
done
def=$work/inputs/bse_engine.def
spef=$work/inputs/bse_engine.spef
sdc=$work/inputs/bse_engine.sdc
log=$work/inputs/5_2_route.log

# $1 case, then settings of the make call
layout_checks() {
  local name=$1
  shift
  make --no-print-directory -f flow/layout_checks.mk engine-layout-checks \
    CHECKS_BUILD="$work/$name" CHECKS_ENGINE_LAYOUT="$def" CHECKS_ENGINE_SPEF="$spef" \
    CHECKS_ENGINE_SDC="$sdc" CHECKS_ENGINE_REPORTS="$work/inputs" CHECKS_ENGINE_LOG="$log" \
    "$@" > "$work/$name.log" 2>&1
}

# A case proves something only where the good inputs pass its check.
layout_checks good
good=$work/good/engine/layout_checks.rpt
if ! grep -q '^layout checks' "$good"; then
  tail -20 "$work/good.log"
  echo "0 passed, 1 failed: the checks did not finish on the good inputs"
  exit 1
fi
echo "good inputs: $(grep '^layout checks' "$good")"

# $1 case, $2 check that must fail, $3 text the report must hold, then
# settings of the make call
expect_failure() {
  local name=$1 check=$2 text=$3 status
  shift 3
  local report=$work/$name/engine/layout_checks.rpt
  if ! grep -q "^LAYOUT $check  *pass " "$good"; then
    echo "$name: $check fails on the good inputs too, so the case proves nothing"
    failed=$((failed + 1))
    return
  fi
  if grep -qF -- "$text" "$good"; then
    echo "$name: the good run prints '$text' too, so the case proves nothing"
    failed=$((failed + 1))
    return
  fi
  layout_checks "$name" "$@"
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^LAYOUT $check  *FAIL " "$report" && grep -qF -- "$text" "$report"; then
    echo "$name: $check fails as expected ($text)"
    passed=$((passed + 1))
  else
    echo "$name: $check did not fail as expected (exit $status)"
    tail -20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

sram='u_line_buffer.g_sram\\[%d\\].u_sram.u_macro'

# $1 SRAM index, $2 new x in database units, $3 new status
move_sram() {
  name=$(printf "$sram" "$1") awk -v x="$2" -v status="$3" '
    $1 == "-" && $2 == ENVIRON["name"] && $4 == "+" {
      if (x != "") $7 = x
      if (status != "") $5 = status
      $0 = "    " $0
    }
    { print }
  ' "$def"
}

# ----------------------------------------------------------------------------
# A net without its wires
# ----------------------------------------------------------------------------
awk '
  /^NETS / { nets = 1 }
  nets && $1 == "-" { cut = ($2 == "_00002_") }
  cut && $1 == "+" && $2 == "ROUTED" { skip = 1 }
  skip {
    if ($NF == ";") { print "      ;"; skip = 0; cut = 0 }
    next
  }
  { print }
' "$def" > "$work/unrouted.def"
expect_failure unrouted routing "unrouted: _00002_" CHECKS_ENGINE_LAYOUT="$work/unrouted.def"

# ----------------------------------------------------------------------------
# A supply pin left off its net
# ----------------------------------------------------------------------------
# The VDD wildcard gives way to a list of every cell but one.
victim=$(awk '/^COMPONENTS/ { c = 1 } c && $1 == "-" && $3 ~ /^sg13g2_(nand|nor)/ { print $2; exit }' "$def")
awk -v victim="$victim" '
  FNR == NR {
    if (/^COMPONENTS/) components = 1
    if (/^END COMPONENTS/) components = 0
    if (components && $1 == "-" && $3 ~ /^sg13g2_/ && $2 != victim) cells[++count] = $2
    next
  }
  /^SPECIALNETS/ { special = 1 }
  special && $1 == "-" && $2 == "VDD" {
    sub(/ \( \* VDD \)/, "")
    print
    for (i = 1; i <= count; i++) print "      ( " cells[i] " VDD )"
    special = 0
    next
  }
  { print }
' "$def" "$def" > "$work/supply.def"
expect_failure supply supply "unconnected: $victim/VDD" CHECKS_ENGINE_LAYOUT="$work/supply.def"

# ----------------------------------------------------------------------------
# A constraint on a port that does not exist
# ----------------------------------------------------------------------------
{ cat "$sdc"; echo "set_load 0.010 [get_ports cand_redy]"; } > "$work/unmatched.sdc"
expect_failure unmatched sdc "port 'cand_redy' not found" CHECKS_ENGINE_SDC="$work/unmatched.sdc"

# ----------------------------------------------------------------------------
# Status outputs without output delays
# ----------------------------------------------------------------------------
grep -v '^set_output_delay .*stat_discards' "$sdc" > "$work/unconstrained.sdc"
expect_failure unconstrained unconstrained "unconstrained: stat_discards[0]" CHECKS_ENGINE_SDC="$work/unconstrained.sdc"

# ----------------------------------------------------------------------------
# Macros: off the grid, overlapping, outside the core, not fixed
# ----------------------------------------------------------------------------
move_sram 0 5040 "" > "$work/off_grid.def"
expect_failure off_grid macros "off the site grid: $(printf "$sram" 0)" CHECKS_ENGINE_LAYOUT="$work/off_grid.def"

move_sram 2 297120 "" > "$work/overlap.def"
expect_failure overlap macros "overlapping: $(printf "$sram" 1) and $(printf "$sram" 2)" \
  CHECKS_ENGINE_LAYOUT="$work/overlap.def"

move_sram 3 0 "" > "$work/outside.def"
expect_failure outside macros "outside the core: $(printf "$sram" 3)" CHECKS_ENGINE_LAYOUT="$work/outside.def"

move_sram 4 "" PLACED > "$work/loose.def"
expect_failure loose macros "not fixed: $(printf "$sram" 4) (PLACED)" CHECKS_ENGINE_LAYOUT="$work/loose.def"

# ----------------------------------------------------------------------------
# Router: a violation in a report, a missing report, a last count above 0
# ----------------------------------------------------------------------------
mkdir -p "$work/reports_dirty" "$work/reports_missing"
cp "$work/inputs/5_route_repair_drc.rpt" "$work/reports_dirty/"
printf 'violation type: Short\n  srcs: net _00002_ net _00003_\n  bbox = ( 142.08, 40.32 ) - ( 142.56, 40.58 ) on Layer Metal2\n' \
  > "$work/reports_dirty/5_route_drc.rpt"
expect_failure drc_report drc "5_route_drc.rpt not empty" CHECKS_ENGINE_REPORTS="$work/reports_dirty"

cp "$work/inputs/5_route_drc.rpt" "$work/reports_missing/"
expect_failure drc_missing drc "missing 5_route_repair_drc.rpt" CHECKS_ENGINE_REPORTS="$work/reports_missing"

awk '{ line[NR] = $0 } /Number of violations = / { last = NR }
     END { for (i = 1; i <= NR; i++) { if (i == last) sub(/= [0-9]+/, "= 3", line[i]); print line[i] } }' \
  "$log" > "$work/count.log"
expect_failure drc_count drc "3 violations at the end of routing" CHECKS_ENGINE_LOG="$work/count.log"

# ----------------------------------------------------------------------------
# Timing: a tightened period, a hold margin, parasitics cut short
# ----------------------------------------------------------------------------
sed 's/^  set engine_period 6\.4$/  set engine_period 4.0/' "$sdc" > "$work/period.sdc"
expect_failure period slack "setup at slow" CHECKS_ENGINE_SDC="$work/period.sdc"

sed 's/^set_clock_uncertainty -hold  0\.05 /set_clock_uncertainty -hold  1.0 /' "$sdc" > "$work/hold.sdc"
expect_failure hold slack "hold at fast" CHECKS_ENGINE_SDC="$work/hold.sdc"

awk '/^\*D_NET / && ++nets > 2000 { exit } { print }' "$spef" > "$work/short.spef"
expect_failure short_spef slack "loaded drivers without parasitics" CHECKS_ENGINE_SPEF="$work/short.spef"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
