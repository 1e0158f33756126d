#!/usr/bin/env bash
# ============================================================================
# kit_update_bad.sh : kit update and its check must fail on bad files
# ============================================================================
# The script must refuse inputs that lack a layer or a value, and the check
# must refuse releases with a wrong scale or a value changed that must stay.
# Broken copies of kit files are written into build/kit-test only.

set -u
cd "$(dirname "$0")/.."

work=build/kit-test
cases=tests/cases
platform=$FLOW_HOME/platforms/ihp-sg13g2
liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$platform/lef/sg13g2_tech.lef
setrc=$platform/setRC.tcl
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
rm -rf "$work"
mkdir -p "$work/inputs"
passed=0
failed=0

# $1 case, then settings that replace the kit's files
update() {
  local name=$1
  shift
  local -A input=([liberty]=$liberty [lef]=$lef [rules]=$rules [setrc]=$setrc)
  local setting
  for setting in "$@"; do
    input[${setting%%=*}]=${setting#*=}
  done
  python3 scripts/kit_update.py --liberty "${input[liberty]}" --lef "${input[lef]}" \
    --rules "${input[rules]}" --setrc "${input[setrc]}" --out "$work/$name" ${SCALE:+--scale $SCALE} \
    > "$work/$name.log" 2>&1
}

check() {
  bash tests/kit_update_check.sh "$work/$1" > "$work/$1.check.log" 2>&1
}

# $1 case, $2 log, $3 pattern the log must hold (extended), $4 exit status
verdict() {
  local name=$1 log=$2 pattern=$3 status=$4
  if grep -qE -- "$pattern" "$work/good.log" "$work/good.check.log"; then
    echo "$name: the good run prints '$pattern' too, so the case proves nothing"
    failed=$((failed + 1))
  elif [[ $status -ne 0 ]] && grep -qE -- "$pattern" "$log"; then
    echo "$name: failed as expected ($(grep -m1 -E -- "$pattern" "$log"))"
    passed=$((passed + 1))
  else
    echo "$name: did not fail as expected (exit $status)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# $1 case, $2 pattern, then settings of the update
expect_refused() {
  local name=$1 pattern=$2 status
  shift 2
  update "$name" "$@"
  status=$?
  if [[ -e $work/$name ]]; then
    echo "$name: the script wrote files although it failed"
    failed=$((failed + 1))
    return
  fi
  verdict "$name" "$work/$name.log" "$pattern" "$status"
}

# $1 case, $2 pattern; the release in $work/$1 is a broken copy of the good
# one, with a single wrong value unless the case is scale_11
expect_rejected() {
  local name=$1 pattern=$2 status
  if diff -rq "$work/good" "$work/$name" > /dev/null; then
    echo "$name: the release equals the good one"
    failed=$((failed + 1))
    return
  fi
  check "$name"
  status=$?
  if [[ $name != scale_11 ]] && ! grep -qF "FAIL (1 errors)" "$work/$name.check.log"; then
    echo "$name: more than the one broken value is reported"
    tail -5 "$work/$name.check.log"
    failed=$((failed + 1))
    return
  fi
  verdict "$name" "$work/$name.check.log" "$pattern" "$status"
}

# $1 case: a copy of the good release to break
copy_good() {
  cp -r "$work/good" "$work/$1"
}

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
# A case proves something only where the kit's own files pass.
if ! update good || ! check good; then
  cat "$work/good.log" "$work/good.check.log" 2> /dev/null | tail -20
  echo "0 passed, 1 failed: the kit's own files do not pass"
  exit 1
fi
echo "good inputs: $(tail -1 "$work/good.check.log")"

# ----------------------------------------------------------------------------
# Script: inputs without a layer or a value
# ----------------------------------------------------------------------------
awk '$1 == "LAYER" && $2 == "Metal3" && NF == 2 { skip = 1 } !skip { print } skip && $1 == "END" && $2 == "Metal3" { skip = 0 }' \
  "$lef" > "$work/inputs/no_metal3.lef"
expect_refused lef_no_metal3 "^kit update: FAIL: LEF: Metal3 holds no layer or capacitance" lef="$work/inputs/no_metal3.lef"

expect_refused lef_no_edge "^kit update: FAIL: LEF: Metal4 holds CAPACITANCE," lef="$cases/kit_lef_edge/tech.lef"

expect_refused rules_no_metal4 "^kit update: FAIL: patterns.rules: no RESOVER rows of Metal 4$" rules="$cases/kit_rules_layer/patterns.rules"

# A row of Metal 2 over the substrate cut to three values
mkdir -p "$work/inputs/short_row"
awk '/^Metal 2 OVER 0$/ { table = 1 } table && /^[0-9]/ && NF == 4 { NF = 3; table = 0 } { print }' \
  "$rules" > "$work/inputs/short_row/$(basename "$rules")"
expect_refused rules_short_row "^kit update: FAIL: .*: expected 4 values" rules="$work/inputs/short_row/$(basename "$rules")"

expect_refused setrc_no_metal5 "^kit update: FAIL: setRC: 0 capacitances for Metal5" setrc="$cases/kit_setrc_metal5/setRC.tcl"

expect_refused liberty_no_delay "^kit update: FAIL: Liberty: no delay cells" liberty="$cases/kit_liberty_delay/cells.lib"

expect_refused liberty_tie "^kit update: FAIL: Liberty: no single weakest buffer" liberty="$cases/kit_liberty_tie/cells.lib"

# ----------------------------------------------------------------------------
# Check: releases with a wrong scale or a value changed
# ----------------------------------------------------------------------------
SCALE=1.11 update scale_11
expect_rejected scale_11 " is not 1\.10 x "

copy_good rules_resistance
awk '/^Metal 2 OVER 0$/ { table = 1 } table && /^[0-9]/ && NF == 4 { $4 = $4 * 1.1; table = 0 } { print }' \
  "$work/good/$(basename "$rules")" > "$work/rules_resistance/$(basename "$rules")"
expect_rejected rules_resistance "^rules, line [0-9]+: changed outside the capacitances: .* 0\.000242$"

copy_good rules_top_metal
awk '/^Metal 6 OVER 0$/ { table = 1 } table && /^[0-9]/ && NF == 4 { $3 = $3 * 1.1; table = 0 } { print }' \
  "$work/good/$(basename "$rules")" > "$work/rules_top_metal/$(basename "$rules")"
expect_rejected rules_top_metal "^rules, line [0-9]+: changed outside the capacitances"

copy_good rules_coupling
awk 'FNR == NR { if (/^Metal 3 OVER 0$/) table = 1; if (table && /^[0-9]/ && NF == 4) { kit = $2; table = 0 } next }
     /^Metal 3 OVER 0$/ { table = 1 } table && /^[0-9]/ && NF == 4 { $2 = kit; table = 0 } { print }' \
  "$rules" "$work/good/$(basename "$rules")" > "$work/rules_coupling/$(basename "$rules")"
expect_rejected rules_coupling "^rules, line [0-9]+: [0-9.e-]+ is not 1\.10 x "

copy_good lef_resistance
sed '/^LAYER Metal2$/,/^END Metal2$/ s/RESISTANCE RPERSQ 0.103 ;/RESISTANCE RPERSQ 0.113 ;/' \
  "$work/good/sg13g2_tech.lef" > "$work/lef_resistance/sg13g2_tech.lef"
expect_rejected lef_resistance "^LEF, line [0-9]+: changed outside the capacitances: RESISTANCE RPERSQ 0\.113 ;"

copy_good lef_top_metal
sed '/^LAYER TopMetal1$/,/^END TopMetal1$/ s/CPERSQDIST 5.64E-06/CPERSQDIST 6.204E-06/' \
  "$work/good/sg13g2_tech.lef" > "$work/lef_top_metal/sg13g2_tech.lef"
expect_rejected lef_top_metal "^LEF, line [0-9]+: changed outside the capacitances: CAPACITANCE +CPERSQDIST 6\.204E-06"

copy_good setrc_unscaled
grep '^set_layer_rc -layer Metal4 ' "$setrc" > "$work/inputs/metal4.tcl"
awk 'FNR == NR { kit = $0; next } /^set_layer_rc -layer Metal4 / { $0 = kit } { print }' \
  "$work/inputs/metal4.tcl" "$work/good/setRC.tcl" > "$work/setrc_unscaled/setRC.tcl"
expect_rejected setrc_unscaled "^setRC, line [0-9]+: 1\.66454E-04 is not 1\.10 x 1\.66454E-04$"

copy_good dont_use_extra
echo sg13g2_buf_2 >> "$work/dont_use_extra/dont_use.txt"
expect_rejected dont_use_extra "^dont_use: .* sg13g2_buf_2, expected"

copy_good dont_use_short
sed -i '/^sg13g2_inv_1$/d' "$work/dont_use_short/dont_use.txt"
expect_rejected dont_use_short "^dont_use: .* sg13g2_buf_1, expected"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
