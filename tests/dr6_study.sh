#!/usr/bin/env bash
# ============================================================================
# dr6_study.sh : model study of candidates per disk (DR-6, specification 3.6)
# ============================================================================
# Usage: tests/dr6_study.sh [+radii=0,7] [+seeds=4] [+slots=7] [+anchored] [+sweep]
# Builds tests/dr6_study.sv with the reference model alone and runs it.
# DR6_STUDY_BUILD names another build folder. Exits non-zero if the build or
# the run fails, or if the run prints no result line.

set -u
cd "$(dirname "$0")/.."
build=${DR6_STUDY_BUILD:-build/dr6-study}
mkdir -p "$build"
verilator --binary --timescale 1ns/1ps -j 4 --top-module dr6_study -Wno-fatal \
  model/bse_model_pkg.sv tests/dr6_study.sv --Mdir "$build/obj" -o dr6_study \
  > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
}
"$build/obj/dr6_study" "$@" | tee "$build/study.log"
grep -q 'radius' "$build/study.log" || { echo "no result line"; exit 1; }
