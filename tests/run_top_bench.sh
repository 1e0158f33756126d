#!/usr/bin/env bash
# ============================================================================
# run_top_bench.sh : build and run the top-level testbench
# ============================================================================
# Usage: tests/run_top_bench.sh [verilator|other] [TEST ...]
# 'other' runs the same list in the team's simulator through
# tools/bench_runs.sh.
# With no test named, every run of the sign-off list is made. The exit code
# is non-zero when a run fails or the runs take more than 40 s together.

set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
shift || true
build=build/tb-top
period=6.4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

runs=(
  "+test=workload +seed=1"
  "+test=dr1_burst +seed=2"
  "+test=dr2_idle +seed=3"
  "+test=dr3_resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=dr4_handover +seed=5"
  "+test=dr5_fit +seed=6"
  "+test=dr6_low_dose +seed=7"
  "+test=dr7_seams +seed=8"
  "+test=sorter_ties +seed=9"
  "+test=ring_update +seed=10"
  "+test=framing +seed=11"
  "+test=random +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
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
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "tb/cells/sg13g2_slgcp_1.v"
  echo "rtl/bse_pkg.sv"
  ls rtl/lib/*.sv
  ls rtl/engine/*.sv
  ls rtl/top/*.sv
  echo "model/bse_model_pkg.sv"
  echo "tb/bse_top_tb_pkg.sv"
  echo "tb/bse_top_tb.sv"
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

# Build. Every delay of the testbench is above zero, which the simulator
# cannot see in the delays set from plusargs.
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps --no-sched-zero-delay -j 4 --top-module bse_top_tb \
    "$waivers" -f "$files" --Mdir "$build/obj" -o bse_top_tb > "$build/build.log" 2>&1 || {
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
  name=$(echo "$plusargs" | sed 's/ +verilator[^ ]*//g; s/+test=//; s/ +/,/g; s/+//g')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/bse_top_tb" $plusargs +period_ns=$period > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    bash tools/bench_runs.sh "$files" bse_top_tb bse_top "$plusargs" $period > "$log" 2>&1
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-72s PASS  %6.2f s\n' "$plusargs" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-72s FAIL  %6.2f s  (%s)\n' "$plusargs" "$seconds" "$log"
    grep -E 'check failed|watchdog|Assertion|ERROR' "$log" | head -5
  fi
  grep -E '^FIGURE' "$log"
done

printf '%d passed, %d failed, %.1f s in all\n' "$passed" "$failed" "$total"
if [ $# -eq 0 ] && [ "$simulator" = verilator ] && [ "$(echo "$total > 40" | bc)" = 1 ]; then
  echo "runs take more than 40 s together"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ]
