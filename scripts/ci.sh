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

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
step lock          signoff lock
step engine_bench  signoff_only signoff/bse_engine.toml build/signoff/ci-engine-bench --only lock,design,bench
step top_bench     signoff_only signoff/bse_top.toml build/signoff/ci-top-bench --only lock,design,bench
step engine_mutants signoff_only signoff/bse_engine.toml build/signoff/ci-engine-mutants --only mutants
step top_mutants   signoff_only signoff/bse_top.toml build/signoff/ci-top-mutants --only mutants
step four_state    bash tools/four_state.sh
step four_state_bad bash tests/four_state_bad.sh

# ----------------------------------------------------------------------------
# Engine layout
# ----------------------------------------------------------------------------
step engine_place  make --no-print-directory engine-place
step floorplan_engine make --no-print-directory engine-check-floorplan
step floorplan_bad bash tests/check_floorplan_bad.sh
step scan_shift_engine bash tests/scan_shift.sh build/engine/place_repaired.def
step scan_shift_bad bash tests/scan_shift_bad.sh
step engine_early  signoff run signoff/bse_engine.toml -j "$THREADS" --early build/engine/place_repaired.def

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
step top_place     make --no-print-directory top-place
step floorplan_top make --no-print-directory top-check-floorplan
step floorplan_top_bad bash tests/check_floorplan_top_bad.sh
step top_early     signoff run signoff/bse_top.toml -j "$THREADS" --early build/top/place_repaired.def

echo "ci: $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
