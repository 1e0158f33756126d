#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps of both levels
# ============================================================================
# Each step passes, or fails. A failing project check whose key (the step's
# name) stands in signoff/pending counts as a listed miss; sign-off runs apply
# the pending list themselves. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
mkdir -p build/ci
passed=0
failed=0
listed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    echo "--- $name: listed miss ($((SECONDS - start)) s): $(grep "^$name " signoff/pending | head -1)"
  else
    failed=$((failed + 1))
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  tail -15 "$log"
}

signoff_only() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$THREADS" --out "$out" "$@"
}

# Synthesis, the proofs and the power check take THREADS. The layout stages
# keep the counts that the flow pins (4 for the engine, 8 for the top), so
# that CI repeats the released layouts exactly.
threads=(SYNTH_THREADS="$THREADS" PROVER_THREADS="$THREADS" POWER_THREADS="$THREADS")

flow() {
  make --no-print-directory "$@" "${threads[@]}"
}

# The layout checks of a level run once, and each check is a step of its
# own, judged from the LAYOUT lines of the report, so that one of them can
# be listed as pending without hiding the others.
layout_checks() {
  local level=$1
  local start=$SECONDS
  echo "=== ${level}_layout: make $level-layout-checks"
  flow "$level-layout-checks" > "build/ci/${level}_layout.log" 2>&1
  echo "--- ${level}_layout: ran ($((SECONDS - start)) s)"
  for check in unconstrained sdc macros supply routing drc slack; do
    step "${level}_layout_$check" layout_verdict "build/layout-checks/$level/layout_checks.rpt" "$check"
  done
}

layout_verdict() {
  local report=$1
  local check=$2
  if ! grep "^LAYOUT $check " "$report"; then
    echo "no verdict of $check in $report"
    return 1
  fi
  grep -q "^LAYOUT $check  *pass " "$report"
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
step lock          signoff lock
step engine_bench  signoff_only signoff/bse_engine.toml build/signoff/ci-engine-bench --only lock,design,bench
step top_bench     signoff_only signoff/bse_top.toml build/signoff/ci-top-bench --only lock,design,bench
step engine_mutants signoff_only signoff/bse_engine.toml build/signoff/ci-engine-mutants --only mutants
step top_mutants   signoff_only signoff/bse_top.toml build/signoff/ci-top-mutants --only mutants
step engine_coverage signoff_only signoff/bse_engine.toml build/signoff/ci-engine-coverage --only coverage
step top_coverage  signoff_only signoff/bse_top.toml build/signoff/ci-top-coverage --only coverage
step lint         make --no-print-directory lint
step lint_bad      bash tests/lint_bad.sh
step four_state    bash tools/four_state.sh
step four_state_bad bash tests/four_state_bad.sh
step kit_update    bash -c "make --no-print-directory kit-update && bash tests/kit_update_check.sh"
step kit_update_bad bash tests/kit_update_bad.sh
step banned_cells_bad bash tests/banned_cells_bad.sh
step gds_stamps    bash tests/gds_stamps_check.sh

# ----------------------------------------------------------------------------
# Engine layout
# ----------------------------------------------------------------------------
step engine_place  flow engine-place
step floorplan_engine flow engine-check-floorplan
step floorplan_bad bash tests/check_floorplan_bad.sh
step scan_shift_bad bash tests/scan_shift_bad.sh
step engine_early  signoff run signoff/bse_engine.toml -j "$THREADS" --early build/engine/place_repaired.def

# The top's engine views are written from the routed engine, so the engine
# is routed before the top is synthesized.
step engine_route  flow engine-route
layout_checks engine
step layout_checks_bad bash tests/layout_checks_bad.sh
step scan_shift_engine bash tests/scan_shift.sh build/engine/final/bse_engine.def
step equiv_engine  flow equiv-engine EQUIV_ENGINE_NETLIST="$PWD/build/engine/final/bse_engine.v"

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
step top_place     flow top-place
step floorplan_top flow top-check-floorplan
step floorplan_top_bad bash tests/check_floorplan_top_bad.sh
step top_early     signoff run signoff/bse_top.toml -j "$THREADS" --early build/top/place_repaired.def

step top_route     flow top-route
layout_checks top
step scan_shift_top env SCAN_ENGINE_DEF=build/engine/final/bse_engine.def bash tests/scan_shift_top.sh build/top/final/bse_top.def
step scan_shift_top_bad bash tests/scan_shift_top_bad.sh
step key_copies    python3 scripts/check_key_copies.py build/top/final/bse_top.v
step key_copies_bad bash tests/key_copies_bad.sh
step equiv_top     flow equiv-top EQUIV_TOP_NETLIST="$PWD/build/top/final/bse_top.v"

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
step flat_timing   flow flat-timing
step flat_timing_bad bash tests/flat_timing_bad.sh
step idle_power    flow idle-power
step idle_power_bad bash tests/idle_power_bad.sh
step views         flow views
step views_check   bash tests/views_check.sh
step views_check_bad bash tests/views_check.sh --bad

echo "ci: $listed listed misses, $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
