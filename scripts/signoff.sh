#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, whole sign-off and own checks
# ============================================================================
# The whole sign-off runs before and after the ECO. Every step runs even
# after a failure, because each failure is work of its own. The last line
# counts the steps; the exit status is 0 only when every step passed.
#
# After the layouts, three lanes run side by side. A whole sign-off of the
# top holds about 26 GB in its drc, so the top's two runs follow each other
# in one lane; the engine's runs (about 3 GB) and the light steps go beside
# them. A step that needs another's result waits for its marker, which is
# written whether that step passed or failed.
#
# usage: signoff.sh [--dry]   (--dry prints the steps and their order only)

set -u
cd "$(dirname "$0")/.."

dry=0
[[ ${1:-} == --dry ]] && dry=1

out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if [[ $dry -eq 1 ]]; then
    sleep 1
    echo "pass $name 0" >> "$out/results"
  elif "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$out/results"
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$out/results"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
    tail -5 "$log"
  fi
  touch "$out/$name.done"
}

wait_for() {
  local name
  for name in "$@"; do
    while [[ ! -e $out/$name.done ]]; do
      sleep 10
    done
  done
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
step engine_route  make --no-print-directory engine-route
step top_route     make --no-print-directory top-route
step views         make --no-print-directory views

# ----------------------------------------------------------------------------
# Lane of the top's sign-off runs, one at a time
# ----------------------------------------------------------------------------
# The top's runs judge each engine by that engine's own report.
top_lane() {
  wait_for signoff_engine
  step signoff_top signoff run signoff/bse_top.toml -j 8 --record --out build/signoff/bse_top
  wait_for signoff_engine_eco eco_top
  step signoff_top_eco signoff run signoff/bse_top_eco.toml -j 8 --record --out build/signoff/bse_top_eco
}

# ----------------------------------------------------------------------------
# Lane of the engine's sign-off runs
# ----------------------------------------------------------------------------
engine_lane() {
  step signoff_engine signoff run signoff/bse_engine.toml -j 4 --record --out build/signoff/bse_engine
  wait_for eco_engine
  step signoff_engine_eco signoff run signoff/bse_engine_eco.toml -j 4 --record --out build/signoff/bse_engine_eco
}

# ----------------------------------------------------------------------------
# Lane of the ECO and the project's own checks
# ----------------------------------------------------------------------------
# The ECO starts from the layouts above, which sign-off judges beside it.
light_lane() {
  step kit_update    make --no-print-directory kit-update
  step kit_check     bash tests/kit_update_check.sh build/kit
  step eco_engine    make --no-print-directory eco-engine
  step eco_top       make --no-print-directory eco-top
  step handoff       make --no-print-directory handoff
  step banned_engine make --no-print-directory banned-engine BANNED_ENGINE_NETLIST="$PWD/build/eco/engine/final/bse_engine.v"
  step banned_top    make --no-print-directory banned-top BANNED_TOP_NETLIST="$PWD/build/eco/top/final/bse_top.v"
  step eco_frozen    bash -c "make --no-print-directory eco-frozen && git diff --exit-code signoff/bse_top_eco_frozen.toml signoff/bse_engine_eco_frozen.toml"

  step flat_timing   make --no-print-directory flat-timing
  step idle_power    make --no-print-directory idle-power
  step views_check   bash tests/views_check.sh
  step scan_engine   bash tests/scan_shift.sh build/engine/final/bse_engine.def
  step scan_top      env SCAN_ENGINE_DEF=build/engine/final/bse_engine.def bash tests/scan_shift_top.sh build/top/final/bse_top.def
  step key_copies    python3 scripts/check_key_copies.py build/top/final/bse_top.v
  step equiv_engine  make --no-print-directory equiv-engine EQUIV_ENGINE_NETLIST="$PWD/build/engine/final/bse_engine.v"
  step equiv_top     make --no-print-directory equiv-top EQUIV_TOP_NETLIST="$PWD/build/top/final/bse_top.v"
  step reports       make --no-print-directory engine-reports top-reports
  step eco_flat_timing make --no-print-directory eco-flat-timing
  step eco_idle_power make --no-print-directory eco-idle-power
}

top_lane &
engine_lane &
light_lane &
wait

passed=$(grep -c '^pass ' "$out/results")
failed=$(grep -c '^FAIL ' "$out/results")
grep '^FAIL ' "$out/results" | sed 's/^FAIL /failed: /'
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
