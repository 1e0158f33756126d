#!/usr/bin/env bash
# ============================================================================
# banned_cells_bad.sh : banned-cell count must fail on bad netlists
# ============================================================================

set -u
cd "$(dirname "$0")/.."

work=build/kit-test/banned
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! make --no-print-directory kit-update > "$work/kit.log" 2>&1; then
  tail -5 "$work/kit.log"
  echo "0 passed, 1 failed: no don't-use list"
  exit 1
fi

# $1 case, $2 netlist
count() {
  python3 scripts/banned_cells.py --dont-use build/kit/dont_use.txt "$2" > "$work/$1.log" 2>&1
}

# A netlist without banned cells passes, so the cases below fail for theirs.
if ! count clean tests/cases/banned_clean.v; then
  cat "$work/clean.log"
  echo "0 passed, 1 failed: the clean netlist does not pass"
  exit 1
fi
echo "clean netlist: $(tail -1 "$work/clean.log")"

# $1 case, $2 netlist, $3 text the count must print
expect_failure() {
  local name=$1 netlist=$2 text=$3 status
  count "$name" "$netlist"
  status=$?
  if [[ $status -ne 0 ]] && grep -qF -- "$text" "$work/$name.log"; then
    echo "$name: failed as expected ($text)"
    passed=$((passed + 1))
  else
    echo "$name: did not fail as expected (exit $status)"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

: > "$work/zero.v"

expect_failure delay_cell tests/cases/banned_delay.v "1 of 3 instances in tests/cases/banned_delay.v: FAIL"
expect_failure no_cells   tests/cases/banned_empty.v "no cell instances"
expect_failure zero_bytes "$work/zero.v" "no cell instances"
expect_failure missing    "$work/missing.v" "No such file"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
