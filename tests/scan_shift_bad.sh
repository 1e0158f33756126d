#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh : scan checks must fail on a broken chain
# ============================================================================
# Copies the placed engine's netlist, ties the scan input of the middle flop
# of chain 2 low, and expects both the chain trace and the shift simulation,
# which still expects the good chain lengths, to fail on chain 2 alone.

set -u
cd "$(dirname "$0")/.."

good=build/scan/shift-good
bad=build/scan/shift-bad
mkdir -p "$good" "$bad"

if ! SCAN_SIM_BUILD=$good bash tests/scan_shift.sh > "$good/run.log" 2>&1; then
  echo "0 passed, 1 failed: the good netlist did not pass (see $good/run.log)"
  exit 1
fi

python3 - "$good/bse_engine_placed.v" "$bad/bse_engine_broken.v" <<'EOF'
import re
import sys
sys.path.insert(0, "scripts")
import scan_chains

source, target = sys.argv[1:]
cells, loads, _ = scan_chains.read_netlist(source)
flops, _ = scan_chains.trace(2, cells, loads)
middle = flops[len(flops) // 2]
text = open(source).read()
start = text.index(" " + middle + " ")
end = text.index(";", start)
cell = text[start:end]
broken = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
if broken == cell:
    sys.exit("no scan input found on " + middle)
open(target, "w").write(text[:start] + broken + text[end:])
print("chain 2 broken at flop %d of %d: %s" % (len(flops) // 2, len(flops), middle))
EOF
if [ $? -ne 0 ]; then
  echo "0 passed, 1 failed: the bad input could not be made"
  exit 1
fi

SCAN_SIM_BUILD=$bad bash tests/scan_shift.sh - "$bad/bse_engine_broken.v" "$good/lengths.f" > "$bad/run.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "0 passed, 1 failed: the scan checks passed a broken chain"
  exit 1
fi
if ! grep -q "^FAIL  chain 2 stops" "$bad/run.log"; then
  echo "0 passed, 1 failed: the chain trace missed the break (see $bad/run.log)"
  exit 1
fi
if ! grep -q "^SCAN FAIL: 1 of 4 chains" "$bad/run.log" || grep -q "^chain [013]: .* [1-9][0-9]* of" "$bad/run.log"; then
  echo "0 passed, 1 failed: the shift simulation did not fail on chain 2 alone (see $bad/run.log)"
  exit 1
fi
echo "1 passed, 0 failed: the trace and the shift simulation caught the broken chain"
