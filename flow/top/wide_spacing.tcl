# ============================================================================
# wide_spacing.tcl : signal wires away from the wide supply straps
# ============================================================================
# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is
# wider than 2.5 um and they run side by side for more than 50 um. The
# technology LEF gives TopMetal2 one spacing of 2.0 um, so the router may
# lay a signal wire one track from a 10 um strap (134 such pairs in the
# first whole sign-off of the top). Each strap gets a routing blockage along
# both sides, as wide as the rule's spacing less the LEF's, and the nets that
# break the rule are routed again. wide_spacing.py finds them in the routed
# DEF; the stage fails if any is left.

set ws_block [ord::get_db_block]
set ws_layer [[ord::get_db_tech] findLayer $::env(WIDE_LAYER)]
if {$ws_layer eq "NULL"} {
  error "wide spacing: no layer $::env(WIDE_LAYER)"
}

# Straps and offending nets of the routed layout
proc wide_offenders {tag} {
  set def $::env(RESULTS_DIR)/wide_spacing_$tag.def
  write_def $def
  set output [exec python3 $::env(WIDE_SPACING_PY) $def $::env(WIDE_LAYER) \
    $::env(WIDE_WIDTH) $::env(WIDE_SPACE) $::env(WIDE_RUN) 2>@1]
  file delete $def
  set straps {}
  set nets {}
  set summary ""
  foreach line [split $output "\n"] {
    switch -- [lindex $line 0] {
      strap   { lappend straps [lrange $line 1 4] }
      net     { lappend nets [lindex $line 1] }
      summary { set summary $line }
      default { error "wide spacing: unread line '$line'" }
    }
  }
  if {$summary eq ""} {
    error "wide spacing: no summary from $::env(WIDE_SPACING_PY)"
  }
  puts "Wide spacing, $tag: [lrange $summary 1 end]"
  return [list $straps $nets]
}

lassign [wide_offenders before] ws_straps ws_nets

# Blockages along each strap, on the side where signal wires run beside it
set ws_dbu  [$ws_block getDbUnitsPerMicron]
set ws_halo [expr {round(($::env(WIDE_SPACE) - [$ws_layer getSpacing] / double($ws_dbu)) * $ws_dbu)}]
set ws_die  [$ws_block getDieArea]
set ws_count 0
foreach strap $ws_straps {
  lassign $strap x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set sides [list [list $x1 [expr {$y2}] $x2 [expr {$y2 + $ws_halo}]] \
                    [list $x1 [expr {$y1 - $ws_halo}] $x2 $y1]]
  } else {
    set sides [list [list $x2 $y1 [expr {$x2 + $ws_halo}] $y2] \
                    [list [expr {$x1 - $ws_halo}] $y1 $x1 $y2]]
  }
  foreach side $sides {
    lassign $side bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, [$ws_die xMin])}]
    set by1 [expr {max($by1, [$ws_die yMin])}]
    set bx2 [expr {min($bx2, [$ws_die xMax])}]
    set by2 [expr {min($by2, [$ws_die yMax])}]
    if {$bx2 > $bx1 && $by2 > $by1} {
      odb::dbObstruction_create $ws_block $ws_layer $bx1 $by1 $bx2 $by2
      incr ws_count
    }
  }
}
puts "Wide spacing: $ws_count blockages of [expr {$ws_halo / double($ws_dbu)}] um beside [llength $ws_straps] straps"

# Route the offending nets again, up to three times
for {set ws_pass 1} {$ws_pass <= 3 && [llength $ws_nets] > 0} {incr ws_pass} {
  global_route -start_incremental
  foreach name $ws_nets {
    set net [$ws_block findNet $name]
    if {$net eq "NULL"} {
      error "wide spacing: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_wide_spacing_drc.rpt -verbose 1
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_wide_spacing_drc.rpt -verbose 1
  }
  lassign [wide_offenders pass_$ws_pass] ws_straps ws_nets
}
if {[llength $ws_nets] > 0} {
  error "wide spacing: [llength $ws_nets] nets still closer than $::env(WIDE_SPACE) um to a wide strap, such as [lindex $ws_nets 0]"
}

# Timing of the rerouted layout, repaired once more if it needs it
extract_routed wide_spacing
slack_summary "Wide spacing, routed again"
if {![clean]} {
  repair_round wide_spacing
  lassign [wide_offenders after_repair] ws_straps ws_nets
  if {[llength $ws_nets] > 0} {
    error "wide spacing: the repair left [llength $ws_nets] nets closer than $::env(WIDE_SPACE) um to a wide strap"
  }
}
