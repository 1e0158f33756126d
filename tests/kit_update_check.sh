#!/usr/bin/env bash
# ============================================================================
# kit_update_check.sh : late kit release against the installed kit
# ============================================================================
# Usage: tests/kit_update_check.sh [FOLDER]
# FOLDER holds the written release, build/kit unless given.

set -u
cd "$(dirname "$0")/.."

out=${1:-build/kit}
platform=$FLOW_HOME/platforms/ihp-sg13g2
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

python3 tests/kit_update_check.py \
  --lef "$platform/lef/sg13g2_tech.lef" "$out/sg13g2_tech.lef" \
  --rules "$rules" "$out/$(basename "$rules")" \
  --setrc "$platform/setRC.tcl" "$out/setRC.tcl" \
  --dont-use "$out/dont_use.txt"
