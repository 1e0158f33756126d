#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, whole sign-off and own checks
# ============================================================================
# The whole sign-off runs before and after the ECO. Every step runs even
# after a failure, because each failure is work of its own. The last line
# counts the steps; the exit status is 0 only when every step passed.

set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff-all
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/signoff-all/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  tail -5 "$log"
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
step engine_route  make --no-print-directory engine-route
step top_route     make --no-print-directory top-route
step views         make --no-print-directory views

# ----------------------------------------------------------------------------
# Sign-off of each level, one at a time
# ----------------------------------------------------------------------------
step signoff_engine signoff run signoff/bse_engine.toml --record --out build/signoff/bse_engine
step signoff_top   signoff run signoff/bse_top.toml --record --out build/signoff/bse_top

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
step flat_timing   make --no-print-directory flat-timing
step idle_power    make --no-print-directory idle-power
step views_check   bash tests/views_check.sh
step scan_engine   bash tests/scan_shift.sh build/engine/final/bse_engine.def
step scan_top      env SCAN_ENGINE_DEF=build/engine/final/bse_engine.def bash tests/scan_shift_top.sh build/top/final/bse_top.def
step equiv_engine  make --no-print-directory equiv-engine EQUIV_ENGINE_NETLIST="$PWD/build/engine/final/bse_engine.v"
step equiv_top     make --no-print-directory equiv-top EQUIV_TOP_NETLIST="$PWD/build/top/final/bse_top.v"
step reports       make --no-print-directory engine-reports top-reports

# ----------------------------------------------------------------------------
# Late kit release and the ECO of both levels
# ----------------------------------------------------------------------------
# The ECO starts from the databases above, so it follows their sign-off.
step kit_update    make --no-print-directory kit-update
step kit_check     bash tests/kit_update_check.sh build/kit
step eco_engine    make --no-print-directory eco-engine
step eco_top       make --no-print-directory eco-top
step handoff       make --no-print-directory handoff
step banned_engine make --no-print-directory banned-engine BANNED_ENGINE_NETLIST="$PWD/build/eco/engine/final/bse_engine.v"
step banned_top    make --no-print-directory banned-top BANNED_TOP_NETLIST="$PWD/build/eco/top/final/bse_top.v"
step signoff_engine_eco signoff run signoff/bse_engine_eco.toml --record --out build/signoff/bse_engine_eco
step signoff_top_eco signoff run signoff/bse_top_eco.toml --record --out build/signoff/bse_top_eco

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
