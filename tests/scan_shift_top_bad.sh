#!/usr/bin/env bash
# ============================================================================
# scan_shift_top_bad.sh : top scan checks must fail on broken chains
# ============================================================================
# Breaks copies of the placed top's netlist and expects the chain trace and
# the shift simulation, which still expects the good chain lengths, to fail
# on the broken chains alone.

set -u
cd "$(dirname "$0")/.."

good=build/scan-top/shift-good
mkdir -p "$good"
passed=0
failed=0

if ! SCAN_SIM_BUILD=$good bash tests/scan_shift_top.sh > "$good/run.log" 2>&1; then
  echo "0 passed, 1 failed: the good netlist did not pass (see $good/run.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Broken netlists
# ----------------------------------------------------------------------------
break_netlist() {
  python3 - "$good/bse_top_placed.v" "$1" "$2" <<'EOF'
import re
import sys
sys.path.insert(0, "scripts")
import scan_chains

source, target, case = sys.argv[1:]
text = open(source).read()
cells, loads, _ = scan_chains.read_netlist(source)


def cell_span(name):
    start = text.index(" " + name + " ")
    return start, text.index(";", start)


def pin_net(name, pin):
    start, end = cell_span(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit("no pin %s on %s" % (pin, name))
    return match.group(1)


def set_pin(text, name, pin, net):
    start = text.index(" " + name + " ")
    end = text.index(";", start)
    cell = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: "." + pin + "(" + net + ")", text[start:end])
    return text[:start] + cell + text[end:]


if case == "swap":
    flops, _ = scan_chains.trace(17, cells, loads)
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    first_net, second_net = pin_net(first, "SCD"), pin_net(second, "SCD")
    text = set_pin(text, first, "SCD", second_net)
    text = set_pin(text, second, "SCD", first_net)
    print("chain 17: scan inputs of %s and %s exchanged" % (first, second))
elif case == "engine":
    name = "\\g_band[1].u_engine"
    start, end = cell_span(name)
    cell = text[start:end]
    match = re.search(r"\.scan_in\(\{([^{}]*)\}\)", cell)
    nets = [each.strip() for each in match.group(1).split(",")]
    nets[-1], nets[-2] = nets[-2], nets[-1]
    cell = cell[:match.start(1)] + ",\n    ".join(nets) + cell[match.end(1):]
    text = text[:start] + cell + text[end:]
    print("%s: scan inputs 0 and 1 exchanged" % name)
elif case == "clock":
    flops, _ = scan_chains.trace(20, cells, loads)
    middle = flops[len(flops) // 2]
    core_clock = pin_net(scan_chains.trace(16, cells, loads)[0][0], "CLK")
    text = set_pin(text, middle, "CLK", core_clock)
    print("chain 20: %s clocked from %s" % (middle, core_clock))
elif case == "lockup":
    latch = sorted(name for name, (master, _) in cells.items() if master.startswith("sg13g2_dll"))[0]
    latch_in = pin_net(latch, "D")
    latch_out = pin_net(latch, "Q")
    follower = [name for name, pin in loads[latch_out] if pin == "SCD"][0]
    text = set_pin(text, follower, "SCD", latch_in)
    text = set_pin(text, latch, "D", "1'b0")
    print("%s bypassed into %s" % (latch, follower))
open(target, "w").write(text)
EOF
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# A case passes when the trace fails and exactly the named chains fail in
# the simulation.
run_case() {
  local case=$1
  local expected=$2
  local bad=build/scan-top/shift-bad-$case
  rm -rf "$bad"
  mkdir -p "$bad"
  if ! break_netlist "$bad/bse_top_broken.v" "$case" > "$bad/break.log" 2>&1; then
    echo "FAIL  $case: the bad netlist could not be made (see $bad/break.log)"
    failed=$((failed + 1))
    return
  fi
  cat "$bad/break.log"

  SCAN_SIM_BUILD=$bad bash tests/scan_shift_top.sh - "$bad/bse_top_broken.v" "$good/lengths.f" \
    > "$bad/run.log" 2>&1
  local status=$?
  local verdicts
  local wrong
  verdicts=$(grep -cE "^chain [0-9]+: [0-9]+ flops on" "$bad/shift.log" 2> /dev/null)
  wrong=$(grep -E "^chain [0-9]+: [0-9]+ flops on" "$bad/shift.log" 2> /dev/null \
    | grep -vE ", 0 of [0-9]+ bits wrong together, 0 of [0-9]+ alone, moved 0 times" \
    | sed -E 's/^chain ([0-9]+):.*/\1/' | tr '\n' ' ' | sed 's/ $//')
  if [ $status -eq 0 ]; then
    echo "FAIL  $case: the scan checks passed a broken chain"
    failed=$((failed + 1))
  elif [ "$verdicts" != 21 ]; then
    echo "FAIL  $case: the shift simulation gave no verdict for every chain (see $bad/run.log)"
    failed=$((failed + 1))
  elif ! grep -q "^scan chains: FAIL" "$bad/run.log"; then
    echo "FAIL  $case: the chain trace missed the break (see $bad/run.log)"
    failed=$((failed + 1))
  elif [ "$wrong" != "$expected" ]; then
    echo "FAIL  $case: the shift simulation failed chains '$wrong', not '$expected' (see $bad/shift.log)"
    failed=$((failed + 1))
  else
    grep "^FAIL" "$bad/run.log" | head -3
    echo "PASS  $case: the trace failed and the shift failed chains '$wrong'"
    passed=$((passed + 1))
  fi
}

# Scan inputs of two flops of chain 17 exchanged
run_case swap "17"

# Scan inputs 0 and 1 of engine 1 exchanged
run_case engine "4 5"

# A flop in the middle of chain 20 clocked from clk
run_case clock "20"

# A lockup latch of chain 16 bypassed and its input tied low, which only the
# trace can see
run_case lockup ""

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
