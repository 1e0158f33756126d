# ============================================================================
# route_repair.tcl : repair on extracted wires after detailed routing
# ============================================================================
# Estimates before routing read the long wires lighter than extraction does,
# so the routed layout is extracted with the kit's rules, repaired for slew,
# load, setup and hold, and routed again where cells were added or changed.
# Cells that the repair leaves alone stay where they are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The open extractor that sign-off uses reads far more resistance into long
# wires than this tool's own extraction (3,042 against 708 ohms on one net of
# 755 um), so the routed layout goes out as DEF and is extracted there.
proc extract_routed {tag} {
  set def  $::env(RESULTS_DIR)/route_repair_$tag.def
  set spef $::env(RESULTS_DIR)/route_repair_$tag.spef
  write_def $def
  exec env EXTRACT_LEFS=$::env(ROUTE_REPAIR_LEFS) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    EXTRACT_RULES=$::env(ROUTE_REPAIR_RULES) \
    $::env(ROUTE_EXTRACTOR) -no_init -exit $::env(ROUTE_EXTRACT_TCL) > $::env(RESULTS_DIR)/route_repair_$tag.log 2>@1
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] [scaled_spef $spef [$scene name]]
  }
  file delete $def
}

# Sign-off scales the extracted capacitance by corner (1.12 at the slow
# corner, 0.88 at the fast one). Each corner named in ROUTE_CAP_SCALES reads
# a copy of the SPEF that carries its scale in the C_UNIT, as the hand-off
# views do.
proc scaled_spef {spef corner} {
  if {![dict exists $::env(ROUTE_CAP_SCALES) $corner]} {
    error "route repair: ROUTE_CAP_SCALES has no scale for the corner $corner"
  }
  set scale [dict get $::env(ROUTE_CAP_SCALES) $corner]
  set scaled [file rootname $spef]_$corner.spef
  exec sed "1,30s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[catch {exec grep -qx "\\*C_UNIT $scale PF" $scaled}]} {
    error "route repair: no C_UNIT of 1 PF in the first lines of $spef"
  }
  return $scaled
}

proc slack_summary {title} {
  puts "\n$title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Hold repair here, as after the tree, never uses delay cells.
set_dont_use $::env(HOLD_BARRED)

extract_routed before

# Edges are held inside the constraints' 0.75 ns here, because a wire that
# the router draws again after this repair may come out a little longer;
# this session writes no constraints.
set_max_transition $::env(ROUTE_MAX_TRANSITION) [current_design]
slack_summary "Routed, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A round repairs, legalizes, routes the touched nets again and extracts.
# Rerouting moves wires, so a second round takes up what the first left.
proc clean {} {
  expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

proc repair_round {round} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Nets of ports under case analysis (test_mode) are repaired with the case
  # lifted, since design repair leaves them out.
  set held [get_ports $::env(HELD_PORTS)]
  unset_case_analysis $held
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  set_case_analysis 0 $held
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
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
  }
  check_placement -verbose

  extract_routed round_$round
  slack_summary "Repair round $round, routed again"
}

# A round that leaves setup or hold slack below its margin worse (in ns), more
# negative slack in all, or more slew and load misses than it found, is
# undone: the stage stops there and the database before that round is the
# stage's result. The make rule puts it in place of the flow's.
proc figures {} {
  set ns 1e9
  list [expr {min([sta::worst_slack_cmd max] * $ns, $::env(ROUTE_SETUP_MARGIN))}] \
       [expr {[sta::total_negative_slack_cmd max] * $ns}] \
       [expr {min([sta::worst_slack_cmd min] * $ns, $::env(ROUTE_HOLD_MARGIN))}] \
       [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc worse {now kept} {
  lassign $now setup tns hold misses
  lassign $kept kept_setup kept_tns kept_hold kept_misses
  expr {$setup < $kept_setup || $tns < $kept_tns || $hold < $kept_hold || $misses > $kept_misses}
}

set kept_tag     before
set kept_figures [figures]
set kept_db      $::env(RESULTS_DIR)/route_repair_before.odb
write_db $kept_db
set undone 0
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS) && ![clean]} {incr round} {
  repair_round $round
  set now [figures]
  if {[worse $now $kept_figures]} {
    puts "Route repair: round $round left $now against $kept_figures of $kept_tag, so it is undone"
    set undone 1
    break
  }
  set kept_tag     round_$round
  set kept_figures $now
  set kept_db      $::env(RESULTS_DIR)/route_repair_round_$round.odb
  write_db $kept_db
}
set kept_file [open $::env(RESULTS_DIR)/route_repair_kept.txt w]
puts $kept_file [expr {$undone ? $kept_db : "current"}]
close $kept_file
puts "Route repair: result of $kept_tag kept, $kept_figures"
