#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset simulation of the top
# ============================================================================
# Usage: tools/four_state.sh [RTL_DIR]   (default rtl)
# Exits 0 only when the simulator ran and the bench printed XCHECK PASS.

set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=build/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

files=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "tb/cells/sg13g2_slgcp_1.v"
  echo "$rtl/bse_pkg.sv"
  ls "$rtl"/lib/*.sv "$rtl"/engine/*.sv
  ls "$rtl"/top/*.sv
  echo "tb/xcheck/bse_top_xcheck_tb.sv"
} > "$files"

log=$build/xcheck.log
poppy sim -f "$files" --top bse_top_xcheck_tb --seed 1 --build-threads 4 > "$log" 2>&1
status=$?
grep -E "^ERROR|XCHECK" "$log" | head -20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  echo "four-state check: FAIL (see $log)"
  exit 1
fi
echo "four-state check: PASS"
