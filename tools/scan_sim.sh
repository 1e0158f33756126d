#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh : scan shift simulation of a netlist
# ============================================================================
# Usage: tools/scan_sim.sh FILES.f TOP LOG
# Exits 0 only when the simulator ran and the bench printed SCAN PASS.

set -u

files=$1
top=$2
log=$3

poppy sim -f "$files" --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
grep -E "^ERROR|^chain|^SCAN" "$log" | head -40
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
  echo "scan shift simulation: FAIL (see $log)"
  exit 1
fi
echo "scan shift simulation: PASS"
