#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh : flat timing must fail on bad inputs
# ============================================================================
# Each case runs the flat timing on a broken copy of one input and expects it
# to fail with a given message, which the run on the good inputs must not
# print, so that every case fails for its own reason.

set -u
cd "$(dirname "$0")/.."
root=$PWD

work=$root/build/flat/bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

top_netlist=$root/build/views/top/bse_top.v
bare_netlist=$root/build/top/final/bse_top.v
engine_spef=$root/build/views/engine/bse_engine_slow_1p08V_125C.spef
sdc=$root/constraints/bse_top.sdc
for file in "$top_netlist" "$bare_netlist" "$engine_spef" "$sdc"; do
  if [[ ! -f $file ]]; then
    echo "0 passed, 1 failed: missing $file (route both levels and write their views first)"
    exit 1
  fi
done

# $1 case, then settings of the make call
flat_timing() {
  local name=$1
  shift
  make --no-print-directory -f flow/flat_timing.mk flat-timing FLAT_BUILD="$work/$name" \
    FLAT_MODES='func shift' FLAT_CORNERS=slow "$@" > "$work/$name.log" 2>&1
}

# $1 case, $2 text the run must print, then settings of the make call
expect_failure() {
  local name=$1 text=$2 status
  shift 2
  if grep -qF -- "$text" "$work/good.log"; then
    echo "$name: the good run prints '$text' too, so the case proves nothing"
    failed=$((failed + 1))
    return
  fi
  flat_timing "$name" "$@"
  status=$?
  if [[ $status -ne 0 ]] && grep -qF -- "$text" "$work/$name.log"; then
    echo "$name: failed as expected ($text)"
    passed=$((passed + 1))
  else
    echo "$name: did not fail as expected (exit $status)"
    tail -20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
# Its verdict does not matter here, only that every session ran to its end.
flat_timing good
for session in func_slow shift_slow; do
  if [[ $(cat "$work/good/$session.status" 2>/dev/null) != 0 ]] || ! grep -q "^FLAT end 1$" "$work/good/$session.rpt"; then
    echo "0 passed, 1 failed: the good inputs did not run through $session (see $work/good.log)"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Missing engine SPEF
# ----------------------------------------------------------------------------
expect_failure missing_spef "$work/none/bse_engine.spef: No such file" \
  FLAT_ENGINE_SPEF="$work/none/bse_engine.spef"

# ----------------------------------------------------------------------------
# Engine 2 with its candidate valid output disconnected
# ----------------------------------------------------------------------------
mkdir -p "$work/open_port"
python3 - "$top_netlist" "$work/open_port/bse_top.v" <<'EOF'
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index("bse_engine \\g_band[2].u_engine ")
pin = text.index(".cand_valid(", start)
end = text.index(")", pin)
open(target, "w").write(text[:pin] + ".cand_valid()" + text[end + 1:])
EOF
expect_failure open_port "func slow: 1 engine pins without a net" \
  FLAT_TOP_NETLIST="$work/open_port/bse_top.v"

# ----------------------------------------------------------------------------
# The flow's final netlist, which leaves out the antenna diodes
# ----------------------------------------------------------------------------
expect_failure no_diodes "antenna diode pins that the netlist lacks" \
  FLAT_TOP_NETLIST="$bare_netlist"

# ----------------------------------------------------------------------------
# Shift period cut from 40 ns to 10 ns
# ----------------------------------------------------------------------------
mkdir -p "$work/short_period"
sed 's/^  set core_period 40.0$/  set core_period 10.0/' "$sdc" > "$work/short_period/bse_top.sdc"
if cmp -s "$sdc" "$work/short_period/bse_top.sdc"; then
  echo "short_period: the shift period was not found in $sdc"
  failed=$((failed + 1))
else
  expect_failure short_period "shift slow: negative setup slack" \
    FLAT_SDC="$work/short_period/bse_top.sdc"
fi

# ----------------------------------------------------------------------------
# Result outputs without output delays
# ----------------------------------------------------------------------------
mkdir -p "$work/no_output_delay"
grep -v '^set_output_delay .* \$result_out$' "$sdc" > "$work/no_output_delay/bse_top.sdc"
if cmp -s "$sdc" "$work/no_output_delay/bse_top.sdc"; then
  echo "no_output_delay: the result output delays were not found in $sdc"
  failed=$((failed + 1))
else
  expect_failure no_output_delay "check_setup items outside the spare cells" \
    FLAT_SDC="$work/no_output_delay/bse_top.sdc"
fi

# ----------------------------------------------------------------------------
# Core hold uncertainty raised from 0.05 ns to 1 ns
# ----------------------------------------------------------------------------
mkdir -p "$work/hold_margin"
sed 's/^set_clock_uncertainty -hold  0.05 \[get_clocks clk\]$/set_clock_uncertainty -hold 1.0 [get_clocks clk]/' \
  "$sdc" > "$work/hold_margin/bse_top.sdc"
if cmp -s "$sdc" "$work/hold_margin/bse_top.sdc"; then
  echo "hold_margin: the core hold uncertainty was not found in $sdc"
  failed=$((failed + 1))
else
  expect_failure hold_margin "func slow: negative hold slack" \
    FLAT_SDC="$work/hold_margin/bse_top.sdc"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
