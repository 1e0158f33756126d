# ============================================================================
# place_timing.tcl : setup timing of a placed engine, one corner
# ============================================================================

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Whole design, ideal clocks
# ----------------------------------------------------------------------------
report_wns -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end

source [file join [file dirname [info script]] .. common path_groups.tcl]
report_group_slack {clk asynchronous}
report_worst_by_unit clk 5

# ----------------------------------------------------------------------------
# SRAM read and write paths
# ----------------------------------------------------------------------------
set srams [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

puts "SRAM read: clock to output, into the capture flops"
report_checks -path_delay max -through $sram_outputs -format full -digits 3
report_checks -path_delay max -through $sram_outputs -group_path_count 200 -format end -digits 3

puts "SRAM inputs: shared port A address and enables"
set port_a [get_pins -of_objects $srams -filter "direction == input && name =~ A_*"]
report_checks -path_delay max -to $port_a -format full -digits 3
report_checks -path_delay max -to $port_a -group_path_count 10 -format end -digits 3

puts "SRAM inputs: port B write data, address and enables from the channel flops"
set port_b [get_pins -of_objects $srams -filter "direction == input && name =~ B_*"]
report_checks -path_delay max -to $port_b -format full -digits 3
report_checks -path_delay max -to $port_b -group_path_count 10 -format end -digits 3
