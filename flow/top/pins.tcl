# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set track_x  [expr {0.48 * $dbu}]
set track_y  [expr {0.42 * $dbu}]
set die_east [$die xMax]
set die_top  [$die yMax]

proc on_grid {value grid} {
  expr {int(round(double($value) / $grid)) * $grid}
}

proc microns {value dbu} {
  expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# South edge: pixel data under each engine's pixel pins
# ----------------------------------------------------------------------------
# The 32 bits of band b sit 5.28 um apart (11 tracks), centred under the
# pixel pins of engine b, so that each band's input flops stay under its own
# engine.
set pixel_pitch [expr {11 * $track_x}]
set engine_pixels {}
foreach mterm [$engine_master getMTerms] {
  if {[string match {pix_data*} [$mterm getName]]} {
    lappend engine_pixels [expr {([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
  }
}
set pixel_centre [expr {([tcl::mathfunc::min {*}$engine_pixels] + [tcl::mathfunc::max {*}$engine_pixels]) / 2}]
set slice [llength $engine_pixels]

set band 0
foreach x $engine_xs {
  set first [expr {$x + $pixel_centre - ($slice - 1) * $pixel_pitch / 2}]
  for {set i 0} {$i < $slice} {incr i} {
    set pin_x [on_grid [expr {$first + $i * $pixel_pitch}] $track_x]
    place_pin -pin_name "pix_data\[[expr {$slice * $band + $i}]\]" -layer Metal2 \
      -location [list [microns $pin_x $dbu] 0] -force_to_die_boundary
  }
  incr band
}

# ----------------------------------------------------------------------------
# South edge: pixel control below the middle channel
# ----------------------------------------------------------------------------
set middle [expr {[lindex $engine_xs 1] + $engine_width + $channel / 2}]
set controls {pix_valid pix_sof pix_eol pix_ready}
foreach name $controls i {-1.5 -0.5 0.5 1.5} {
  set pin_x [on_grid [expr {$middle + $i * $pixel_pitch}] $track_x]
  place_pin -pin_name $name -layer Metal2 -location [list [microns $pin_x $dbu] 0] \
    -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# East edge: ring and result in the north region
# ----------------------------------------------------------------------------
# From the engines' top edge upwards, 2.52 um apart (6 tracks), alternately
# on Metal3 and Metal5: the ring first, then the result valid, ready and
# data bits in order.
set east_pitch [expr {6 * $track_y}]
set east_pins {ring_clk ring_rst_n ring_en ring_upd ring_in ring_out res_valid res_ready}
for {set i 0} {$i < 128} {incr i} {
  lappend east_pins "res_data\[$i\]"
}
set pin_y [on_grid [expr {$engine_north + $east_pitch}] $track_y]
set index 0
foreach name $east_pins {
  set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
  place_pin -pin_name $name -layer $layer \
    -location [list [microns $die_east $dbu] [microns $pin_y $dbu]] -force_to_die_boundary
  set pin_y [expr {$pin_y + $east_pitch}]
  incr index
}
if {$pin_y > [$core yMax]} {
  error "east pins run past the core: [microns $pin_y $dbu] um"
}

# ----------------------------------------------------------------------------
# North edge: clock and reset between banks 1 and 2
# ----------------------------------------------------------------------------
set gap [expr {([lindex $bank_xs 1] + $bank_width + [lindex $bank_xs 2]) / 2}]
place_pin -pin_name clk -layer Metal2 \
  -location [list [microns [on_grid $gap $track_x] $dbu] [microns $die_top $dbu]] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 \
  -location [list [microns [on_grid [expr {$gap - $pixel_pitch}] $track_x] $dbu] [microns $die_top $dbu]] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# West edge: scan
# ----------------------------------------------------------------------------
# The scan ports are spread evenly along the edge, controls first from the
# north, then each chain's input and output together.
set scan_pins [list scan_en test_mode]
set chains [llength [get_ports {scan_in[*]}]]
for {set i 0} {$i < $chains} {incr i} {
  lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set west_pitch [on_grid [expr {[$core dy] / ([llength $scan_pins] + 1)}] $track_y]
set pin_y [expr {[$core yMax] - $west_pitch}]
foreach name $scan_pins {
  place_pin -pin_name $name -layer Metal3 \
    -location [list 0 [microns [on_grid $pin_y $track_y] $dbu]] -force_to_die_boundary
  set pin_y [expr {$pin_y - $west_pitch}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
