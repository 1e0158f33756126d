# ============================================================================
# place_timing.tcl : slow-corner timing and region use of the placed top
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
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3

source [file join [file dirname [info script]] .. common path_groups.tcl]
report_group_slack {clk ring_clk asynchronous}
report_worst_by_unit clk 5

# ----------------------------------------------------------------------------
# Paths by interface
# ----------------------------------------------------------------------------
set engines [get_cells -filter "ref_name == bse_engine" *]
set banks   [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set engine_pixels {}
set engine_links  {}
foreach pin [get_pins -of_objects $engines] {
  set name [get_name $pin]
  if {[string match {pix_[dvse]*} $name]} {
    lappend engine_pixels $pin
  } elseif {[string match {cand_[dvl]*} $name]} {
    lappend engine_links $pin
  }
}
set sorter [get_cells {u_sorter.*}]
set sinks  [get_cells {g_band*u_sink.*}]

proc worst {title args} {
  puts "\n$title"
  report_checks -path_delay max {*}$args -format full -digits 3
  report_checks -path_delay max {*}$args -group_path_count 5 -format end -digits 3
}

worst "Pixel pins to their first flops"       -from [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
worst "Pixel bus into the engines"            -to $engine_pixels
worst "Candidate links out of the engines"    -from $engine_links
worst "Keys from the sinks into the sorter"   -from $sinks -to $sorter
worst "Sorter insert"                         -from $sorter -to $sorter
worst "Bank reads"                            -through [get_pins -of_objects $banks -filter "direction == output"]
worst "Result pins"                           -to [get_ports {res_data[*] res_valid}]

# ----------------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------------
# Standard cells whose centre lies in a region's boxes, over the boxes' area
# outside the hard blockages, which hold the macros and their keep-outs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}

proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}

puts "\nUtilization by region"
puts [format "%-14s %10s %12s %12s %6s" region members "cells um2" "free um2" util]
set placed_area 0.0
foreach region [$block getRegions] {
  set free 0.0
  set used 0.0
  foreach box [$region getBoundaries] {
    set free [expr {$free + double([$box dx]) * [$box dy]}]
    foreach keep_out $hard {
      set free [expr {$free - [overlap $box $keep_out]}]
    }
    foreach cell $cells {
      lassign $cell x y area
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set used [expr {$used + $area}]
      }
    }
  }
  set members [llength [[lindex [$region getGroups] 0] getInsts]]
  puts [format "%-14s %10d %12.0f %12.0f %5.1f%%" [$region getName] $members \
    [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $used / $free}]]
}

set core  [$block getCoreArea]
set free  [expr {double([$core dx]) * [$core dy]}]
set used  0.0
foreach keep_out $hard {
  set free [expr {$free - [overlap $core $keep_out]}]
}
foreach cell $cells {
  set used [expr {$used + [lindex $cell 2]}]
}
puts [format "%-14s %10d %12.0f %12.0f %5.1f%%" core [llength $cells] \
  [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $used / $free}]]
