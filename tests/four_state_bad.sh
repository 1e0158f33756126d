#!/usr/bin/env bash
# ============================================================================
# four_state_bad.sh : four-state check must fail on a lost reset
# ============================================================================
# Copies the RTL, removes the reset of the ring's update request, and expects
# the four-state check to report the unknown ring_out that follows.

set -u
cd "$(dirname "$0")/.."

bad=build/xcheck-bad/rtl
rm -rf "$bad"
mkdir -p "$(dirname "$bad")"
cp -r rtl "$bad"
sed -i "0,/request <= 1'b0;/s//request <= request;/" "$bad/top/bse_cfg_ring.sv"
if cmp -s rtl/top/bse_cfg_ring.sv "$bad/top/bse_cfg_ring.sv"; then
  echo "0 passed, 1 failed: the bad input could not be made"
  exit 1
fi

if bash tools/four_state.sh "$bad" > build/xcheck-bad/run.log 2>&1; then
  echo "0 passed, 1 failed: the four-state check passed a lost reset"
  exit 1
fi
echo "1 passed, 0 failed: the four-state check caught the lost reset"
