# ============================================================================
# odb_to_verilog.tcl : netlist of a layout database
# ============================================================================

read_db $::env(VERILOG_FROM)
write_verilog $::env(VERILOG_TO)
