#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : chain trace and shift simulation of the placed engine
# ============================================================================
# Usage: tests/scan_shift.sh [PLACED.def [NETLIST.v [LENGTHS.f]]]
# Writes the netlist from the placed DEF unless one is given, traces its
# chains, and shifts a pattern of each chain's length plus 10 bits through
# all of them. Given LENGTHS, the simulation expects those chain lengths in
# place of the traced ones. Exits non-zero if the trace or the shift fails.
# SCAN_SIM_BUILD names another build folder.

set -u
cd "$(dirname "$0")/.."

def=${1:-build/engine/place_repaired.def}
build=${SCAN_SIM_BUILD:-build/scan/sim}
kit=$FLOW_HOME/platforms/ihp-sg13g2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/cells"
start=$SECONDS
failed=0

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
netlist=${2:-$build/bse_engine_placed.v}
if [ $# -lt 2 ]; then
  NETLIST_LEFS="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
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
traced=$build/lengths.f
python3 scripts/scan_chains.py --netlist "$netlist" --group clk=0-3 --plusargs "$traced" || failed=1
lengths=${3:-$traced}
if [ "$(grep -c '^+length' "$lengths")" -ne 4 ]; then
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
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$build/cells/sg13g2_udp.v"
  echo "$build/cells/sg13g2_stdcell.v"
  echo "rtl/bse_pkg.sv"
  echo "$netlist"
  echo "tests/scan_shift_engine_tb.sv"
  cat "$lengths"
} > "$files"

bash tools/scan_sim.sh "$files" scan_shift_engine_tb "$build/shift.log" || failed=1

echo "scan shift: $((SECONDS - start)) s in all"
exit $failed
