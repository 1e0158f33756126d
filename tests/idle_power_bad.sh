#!/usr/bin/env bash
# ============================================================================
# idle_power_bad.sh : idle power check must fail on bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/power
mkdir -p "$build"
passed=0
failed=0

# $1 case name, $2 text the report must hold, then the make settings
expect_failure() {
  local name=$1 text=$2
  shift 2
  local report=$build/bad-$name/idle_power.rpt
  rm -f "$report"
  if make --no-print-directory -f flow/idle_power.mk idle-power POWER_ANALYSIS="$build/bad-$name" "$@" \
       > "$build/bad-$name.log" 2>&1; then
    echo "$name: the check passed"
    failed=$((failed + 1))
  elif [[ -f $report ]] && grep -qF -- "$text" "$report"; then
    echo "$name: failed as expected ($(grep -m1 -F -- "$text" "$report"))"
    passed=$((passed + 1))
  else
    echo "$name: failed without \"$text\" (see $build/bad-$name.log)"
    failed=$((failed + 1))
  fi
}

expect_failure gates-open "IDLE POWER FAIL" \
  POWER_RUN="$build/gates-open" POWER_PLUSARGS=+engine_gates_open
expect_failure limit "IDLE POWER FAIL" POWER_LIMIT=0.01
expect_failure no-netlist "no-such/bse_top.v" POWER_TOP="$build/no-such/bse_top"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
