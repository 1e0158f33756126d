#!/usr/bin/env bash
# ============================================================================
# scan_shift_top.sh : chain trace and shift simulation of the placed top
# ============================================================================
# Usage: tests/scan_shift_top.sh [PLACED.def [NETLIST.v [LENGTHS.f]]]
# Writes the top's netlist from its placed DEF unless one is given ('-' for
# the DEF), traces its 21 chains through the engines, and shifts a pattern of
# each chain's length plus 10 bits through all of them. Given LENGTHS, the
# simulation expects those chain lengths in place of the traced ones. Exits
# non-zero if the trace or the shift fails. SCAN_SIM_BUILD names another
# build folder, and SCAN_ENGINE_DEF the engine layout.

set -u
cd "$(dirname "$0")/.."

def=${1:-build/top/place_repaired.def}
engine_def=${SCAN_ENGINE_DEF:-build/engine/place_repaired.def}
build=${SCAN_SIM_BUILD:-build/scan-top/sim}
kit=$FLOW_HOME/platforms/ihp-sg13g2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$build/cells"
start=$SECONDS
failed=0

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The engines are simulated from their own netlist, placed or routed
# (SCAN_ENGINE_DEF names the layout that the top's engine views come from).
engine=$build/bse_engine_placed.v
NETLIST_LEFS="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef \
  $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
NETLIST_DEF=$engine_def NETLIST_OUT=$engine \
  openroad -no_init -exit scripts/scan_netlist.tcl > "$build/engine_netlist.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$engine" ]; then
  echo "scan shift: no netlist from $engine_def (see $build/engine_netlist.log)"
  exit 1
fi

netlist=${2:-$build/bse_top_placed.v}
if [ $# -lt 2 ]; then
  NETLIST_LEFS="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/top/engine_views/bse_engine.lef" \
  NETLIST_DEF=$def NETLIST_OUT=$netlist \
    openroad -no_init -exit scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
    echo "scan shift: no netlist from $def (see $build/netlist.log)"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
engine_lengths=$build/engine_lengths.f
python3 scripts/scan_chains.py --netlist "$engine" --group clk=0-3 \
  --plusargs "$engine_lengths" > "$build/engine_trace.log" || {
  cat "$build/engine_trace.log"
  echo "scan shift: the engine's chains do not trace"
  exit 1
}

traced=$build/lengths.f
python3 scripts/scan_chains.py --netlist "$netlist" --macro bse_engine="$engine_lengths" \
  --group clk=0-15 --group clk=16-19 --group ring_clk=20 --plusargs "$traced" \
  | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Engine b chain i is top chain 4b + i
for chain in $(seq 0 15); do
  through="\\g_band[$((chain / 4))].u_engine chain $((chain % 4))"
  if ! grep -qF -- "$through" <(awk -v chain="$chain" '$2 == chain' "$build/trace.log"); then
    echo "FAIL  chain $chain does not pass $through"
    failed=1
  fi
done

lengths=${3:-$traced}
if [ "$(grep -c '^+length' "$lengths")" -ne 21 ]; then
  echo "scan shift: $lengths does not give the length of every chain"
  exit 1
fi

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# The kit's flop and latch models get 0.1 ns from clock to output, because
# with none a flop behind clock buffers takes its neighbour's new value.
sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$build/cells/sg13g2_stdcell.v"
cp "$cells/sg13g2_udp.v" "$build/cells/sg13g2_udp.v"

files=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$build/cells/sg13g2_udp.v"
  echo "$build/cells/sg13g2_stdcell.v"
  echo "rtl/bse_pkg.sv"
  echo "$engine"
  echo "$netlist"
  echo "tests/scan_shift_top_tb.sv"
  cat "$lengths"
} > "$files"

sim_start=$SECONDS
bash tools/scan_sim.sh "$files" scan_shift_top_tb "$build/shift.log" || failed=1

echo "scan shift: $((SECONDS - sim_start)) s of simulation, $((SECONDS - start)) s in all"
exit $failed
