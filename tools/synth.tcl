# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================
# Settings come from the environment that tools.mk exports.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first because the first file sets the units.
# A level that gates its registers' clocks may use its gate cell, which the
# platform otherwise bars.
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
set dont_use   [lsearch -all -inline -not -exact $::env(SYNTH_DONT_USE) $clock_gate]
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -keep_tap_names

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers stay one for one with the RTL and with their polarity, so that the
# sign-off RTL check and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Registers that share an enable get a clock gate in place of their
# multiplexers, at most eight behind one gate, so that the gate drives them
# without a tree of its own under the kit's fanout limit.
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate -max_bits $::env(SYNTH_GATE_BITS)
}

synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
