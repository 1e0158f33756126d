# ============================================================================
# sram_timing.tcl : SRAM read and write paths of one corner
# ============================================================================

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

set sram_clock  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"]
set sram_inputs [get_pins {*u_macro/*_DIN* *u_macro/*_ADDR* *u_macro/*_WEN *u_macro/*_REN *u_macro/*_MEN}]
set sram_reads  [get_pins *u_macro/*_DOUT*]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
puts "\nCorner $::env(TIMING_CORNER): clock latency, SRAM pins and registers"
report_clock_latency

# ----------------------------------------------------------------------------
# Write side: address, data and enables into the SRAMs
# ----------------------------------------------------------------------------
puts "\nCorner $::env(TIMING_CORNER): SRAM inputs, setup"
report_checks -path_delay max -to $sram_inputs -format end -group_path_count 5
report_checks -path_delay max -to $sram_inputs -fields {slew cap fanout}
puts "\nCorner $::env(TIMING_CORNER): SRAM inputs, hold"
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 5
report_checks -path_delay min -to $sram_inputs -fields {slew cap fanout}

# Port B's inputs pass latches in the engine, so their hold is reported apart.
set port_b_inputs [get_pins -quiet {*u_macro/B_DIN* *u_macro/B_ADDR* *u_macro/B_WEN *u_macro/B_REN *u_macro/B_MEN}]
if {[llength $port_b_inputs] > 0} {
  puts "\nCorner $::env(TIMING_CORNER): SRAM port B inputs, hold"
  report_checks -path_delay min -to $port_b_inputs -format end -group_path_count 3
}

# ----------------------------------------------------------------------------
# Read side: SRAM outputs into the capture registers
# ----------------------------------------------------------------------------
puts "\nCorner $::env(TIMING_CORNER): SRAM reads, setup"
report_checks -path_delay max -through $sram_reads -format end -group_path_count 5
report_checks -path_delay max -through $sram_reads -fields {slew cap fanout}
puts "\nCorner $::env(TIMING_CORNER): SRAM reads, hold"
report_checks -path_delay min -through $sram_reads -format end -group_path_count 5
