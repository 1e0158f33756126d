# ============================================================================
# pins.tcl : port placement on the side strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Side strip
# ----------------------------------------------------------------------------
# The pins keep to the east strip, one SRAM length from the west edge of the
# core, where the top's sinks and pixel FIFOs meet them. The SRAM block is
# narrower, so the strip lies over the logic core.
set column_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set column_width [expr {max($column_width, [$master getWidth])}]
  }
}
set strip_west [expr {([$core xMin] + $column_width) / double($dbu) + 10.0}]
set strip_east [expr {[$die xMax] / double($dbu) - 10.0}]
set strip      "$strip_west-$strip_east"

proc bus_bits {name} {
  set bits [lsort -integer [lmap port [get_ports $name\[*\]] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]]
  lmap bit $bits {format "%s\[%d\]" $name $bit}
}

# ----------------------------------------------------------------------------
# South edge: pixel input
# ----------------------------------------------------------------------------
set pixel_pins [bus_bits pix_data]
lappend pixel_pins pix_valid pix_sof pix_eol pix_ready
set_io_pin_constraint -region bottom:$strip -pin_names $pixel_pins -group -order

# ----------------------------------------------------------------------------
# North edge: scan, configuration, status, reset, clock and link
# ----------------------------------------------------------------------------
# Ordered west to east, with the clock between the control group and the link.
set north_pins [list scan_en test_mode]
lappend north_pins {*}[bus_bits scan_in] {*}[bus_bits scan_out]
lappend north_pins band_reverse band_edge
lappend north_pins {*}[bus_bits cfg_threshold] {*}[bus_bits stat_discards]
lappend north_pins rst_n clk cand_ready cand_valid cand_last
lappend north_pins {*}[bus_bits cand_data]
set_io_pin_constraint -region top:$strip -pin_names $north_pins -group -order

place_pins -hor_layers Metal3 -ver_layers Metal4
