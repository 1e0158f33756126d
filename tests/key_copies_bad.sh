#!/usr/bin/env bash
# ============================================================================
# key_copies_bad.sh : the key copy check fails on merged copies
# ============================================================================

set -u
cd "$(dirname "$0")/.."

failed=0

expect() {
  local want=$1
  local netlist=$2
  python3 scripts/check_key_copies.py "$netlist"
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -eq 1 ]; }; then
    echo "ok   $want: $netlist"
  else
    echo "FAIL expected $want, exit $got: $netlist"
    failed=1
  fi
}

expect pass tests/cases/key_copies_good.v
expect fail tests/cases/key_copies_merged.v
expect fail tests/cases/banned_empty.v
expect fail build/no_such_netlist.v
exit $failed
