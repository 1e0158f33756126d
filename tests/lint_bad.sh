#!/usr/bin/env bash
# ============================================================================
# lint_bad.sh : lint must fail on an unused signal or a truncation
# ============================================================================
# Lints a clean copy of the RTL, then copies with one fault each, and expects
# make lint to pass only the clean one. LINT_BAD_BUILD names another folder.

set -u
cd "$(dirname "$0")/.."

build=${LINT_BAD_BUILD:-build/lint-bad}
failed=0
passed=0

# Fresh copy of the RTL
copy() {
  rm -rf "$build/$1"
  mkdir -p "$build/$1"
  cp -r rtl "$build/$1/rtl"
}

# Expected verdict, and for a failure the rule that must be named
expect() {
  local want=$1
  local name=$2
  local rule=${3:-}
  if make --no-print-directory lint LINT_RTL="$build/$name/rtl" > "$build/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = fail ] && [ -n "$rule" ] && ! grep -q "^%Warning-$rule:" "$build/$name.log"; then
    got="fail without $rule"
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok   $want: $name"
  else
    failed=$((failed + 1))
    echo "FAIL expected $want, got $got: $name ($build/$name.log)"
  fi
  grep -E '^%(Warning|Error)' "$build/$name.log" | head -3
}

# Clean copy
copy clean
expect pass clean

# Unused signal in the engine
copy unused
file=$build/unused/rtl/engine/bse_suppress.sv
sed -i '0,/^endmodule/s//  logic spare_flag;\n  assign spare_flag = 1'"'"'b0;\n\nendmodule/' "$file"
if cmp -s rtl/engine/bse_suppress.sv "$file"; then
  echo "FAIL the unused signal could not be added"
  failed=$((failed + 1))
else
  expect fail unused UNUSEDSIGNAL
fi

# Truncating assignment in the top
copy truncation
file=$build/truncation/rtl/top/bse_div.sv
sed -i '0,/^endmodule/s//  logic [7:0] wide_word;\n  logic [3:0] narrow_word;\n  assign wide_word = 8'"'"'h5a;\n  assign narrow_word = wide_word;\n\nendmodule/' "$file"
if cmp -s rtl/top/bse_div.sv "$file"; then
  echo "FAIL the truncation could not be added"
  failed=$((failed + 1))
else
  expect fail truncation WIDTHTRUNC
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
