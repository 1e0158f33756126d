#!/usr/bin/env bash
# ============================================================================
# run_engine_bench.sh : build and run the band engine testbench
# ============================================================================
# Usage: tests/run_engine_bench.sh [verilator|other] [TEST ...]
# 'other' runs the same list in the team's simulator through
# tools/bench_runs.sh.
# Runs every test when none is named. Exits non-zero on any failure.
# ENGINE_BENCH_BUILD names another build folder.

set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
shift || true
build=${ENGINE_BENCH_BUILD:-build/tb-engine}
period=6.4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Runs, as the sign-off bench configuration lists them
runs=(
  "+test=model"
  "+test=workload"
  "+test=burst"
  "+test=lowdose"
  "+test=backpressure +seed=2"
  "+test=framing"
  "+test=threshold"
  "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=bands"
  "+test=bright"
  "+test=testmode"
  "+test=starts"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# File list
files=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+DUT_CHECKS"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "rtl/bse_pkg.sv"
  ls rtl/lib/*.sv
  ls rtl/engine/*.sv
  echo "model/bse_model_pkg.sv"
  echo "tb/bse_engine_tb.sv"
} > "$files"

# Lint waivers for files of the kit
waivers=$build/waivers.vlt
{
  echo '`verilator_config'
  echo '// the SRAM model sets a 32-bit parameter from a 40-bit constant'
  echo 'lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"'
  echo '// the port B latches assign with <=, and none reads another'
  echo 'lint_off -rule COMBDLY -file "*/bse_sram_2p.sv"'
} > "$waivers"

# Build
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module bse_engine_tb \
    "$waivers" -f "$files" --Mdir "$build/obj" -o bse_engine_tb > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "build failed"
    exit 1
  }
fi

# Runs
failed=0
passed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+test=//; s/ +/,/g; s/+//g')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/bse_engine_tb" $plusargs +period_ns=$period > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    bash tools/bench_runs.sh "$files" bse_engine_tb bse_engine "$plusargs" $period > "$log" 2>&1
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-60s PASS  %6.2f s\n' "$plusargs" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-60s FAIL  %6.2f s  (%s)\n' "$plusargs" "$seconds" "$log"
    grep -E '^ERROR' "$log" | head -5
  fi
  grep -E '^FIGURE' "$log"
done

printf '%d passed, %d failed, %.2f s of runs\n' "$passed" "$failed" "$total"
[ $failed -eq 0 ]
