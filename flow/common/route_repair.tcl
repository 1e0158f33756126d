# ============================================================================
# route_repair.tcl : repair on extracted wires after detailed routing
# ============================================================================
# Estimates before routing read the long wires lighter than extraction does,
# so the routed layout is extracted with the kit's rules, repaired for slew,
# load, setup and hold, and routed again where cells were added or changed.
# Cells that the repair leaves alone stay where they are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc extract_routed {tag} {
  extract_parasitics -ext_model_file $::env(ROUTE_REPAIR_RULES)
  set spef $::env(RESULTS_DIR)/route_repair_$tag.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

proc slack_summary {title} {
  puts "\n$title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

extract_routed before
slack_summary "Routed, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

# Only new and resized cells move in legalization.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a new, resized or moved cell go, so that the
# router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1

# New wires can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
}
check_placement -verbose

extract_routed after
slack_summary "Repaired and routed again"
