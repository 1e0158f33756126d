#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : every installed tool that the build calls
# ============================================================================

status=0
for tool in signoff verilator yosys openroad gatesyn laypnr poppy eqcheck python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
