# ============================================================================
# layout_checks.tcl : structure, routing and timing checks of a routed level
# ============================================================================

proc section {title} {
  puts "\n[string repeat = 78]\n== $title\n[string repeat = 78]"
}

proc is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# At most ten names of a list, then a count of the rest
proc listing {title names} {
  foreach name [lrange $names 0 9] {
    puts "  $title: $name"
  }
  if {[llength $names] > 10} {
    puts "  ... and [expr {[llength $names] - 10}] more"
  }
}

# Each check leaves its verdict and figures here. A check that stops on an
# error fails with the message as its figure.
set results [dict create]

proc verdict {check passed figures} {
  dict set ::results $check [list [expr {$passed ? "pass" : "FAIL"}] $figures]
}

proc run_check {check body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "$check: stopped: $message"
    verdict $check 0 "could not run: [lindex [split $message \n] 0]"
  } elseif {![dict exists $::results $check]} {
    verdict $check 0 "gave no verdict"
  }
}

set checks {unconstrained sdc macros supply routing drc slack}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
section "Layout"
set layout $::env(LAYOUT_INPUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "[$block getName] from $layout"
puts [format "%-10s %8d" instances [llength [$block getInsts]]]
puts [format "%-10s %8d" nets [llength [$block getNets]]]

# ----------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC of the functional mode finds the mean clock arrival of the built
# tree only with clock_tree_built set, and from the extracted wires, so the
# SPEF is read first.
section "Timing setup"
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LAYOUT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_spef $::env(LAYOUT_SPEF)

set ::SIGNOFF_MODE $::env(LAYOUT_MODE)
set ::clock_tree_built 1

# Every message of the SDC read is kept, since a name that matches nothing
# is only a warning.
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(LAYOUT_SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {!$sdc_error} {
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts [format "%-10s period %7.3f ns" [get_name $clock] [get_property $clock period]]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
section "Constraints"
# Other warnings of the read, such as the engine model's note on tied pins,
# are listed but do not fail the check.
run_check sdc {
  if {$sdc_error} {
    error "read_sdc: $sdc_message"
  }
  set unmatched {}
  set other {}
  foreach line [split $sdc_log \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
      continue
    }
    if {[regexp -nocase {not found|matches nothing|names nothing|does nothing|no match|no objects} $line]} {
      lappend unmatched $line
    } else {
      lappend other $line
    }
  }
  listing "matches nothing" $unmatched
  listing "other warning" $other
  puts "SDC read: [llength $unmatched] names or commands that match nothing, [llength $other] other warnings"
  verdict sdc [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] names or commands that match nothing, [llength $other] other warnings"
}

run_check unconstrained {
  if {$sdc_error} {
    error "no constraints"
  }
  with_output_to_variable coverage {check_setup -verbose -unconstrained_endpoints}
  set counted 0
  set endpoints {}
  foreach line [split $coverage \n] {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "Warning:*" $item]} {
      if {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.?$} $item -> count]} {
        error "unread check_setup line: $item"
      }
      incr counted $count
    } else {
      lappend endpoints $item
    }
  }
  if {$counted != [llength $endpoints]} {
    error "check_setup counts $counted endpoints but lists [llength $endpoints]"
  }
  listing "unconstrained" $endpoints
  puts "Unconstrained endpoints: [llength $endpoints]"
  verdict unconstrained [expr {[llength $endpoints] == 0}] "[llength $endpoints] endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro must be fixed, inside the core, clear of the others and on the
# placement grid of the rows (site width across, row height up).
section "Macros"
run_check macros {
  set site [[lindex [$block getRows] 0] getSite]
  set grid_x [$site getWidth]
  set grid_y [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macros in the layout"
  }

  set loose {}
  set off_grid {}
  set outside {}
  set overlaps {}
  puts [format "%-48s %-8s %6s %12s %12s" macro status orient "x (um)" "y (um)"]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    puts [format "%-48s %-8s %6s %12s %12s" $name $status [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
    if {$status ni {FIRM LOCKED}} {
      lappend loose "$name ($status)"
    }
    if {([$box xMin] - [$core xMin]) % $grid_x != 0 || ([$box yMin] - [$core yMin]) % $grid_y != 0} {
      lappend off_grid "$name at ([microns [$box xMin]], [microns [$box yMin]])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside $name
    }
  }
  foreach first $macros {
    set one [$first getBBox]
    foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
      set two [$second getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
          && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        lappend overlaps "[$first getName] and [$second getName]"
      }
    }
  }
  listing "not fixed" $loose
  listing "off the site grid" $off_grid
  listing "outside the core" $outside
  listing "overlapping" $overlaps
  puts "Grid [microns $grid_x] x [microns $grid_y] um from the core corner\
    ([microns [$core xMin]], [microns [$core yMin]])"
  set figures "[llength $macros] macros, [llength $loose] not fixed, [llength $off_grid] off the site grid,\
    [llength $outside] outside the core, [llength $overlaps] overlapping pairs"
  puts $figures
  verdict macros [expr {[llength $loose] + [llength $off_grid] + [llength $outside] + [llength $overlaps] == 0}] $figures
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Every power and ground pin of every instance, fill and macros included,
# must be on a net of its own kind.
section "Supply pins"
run_check supply {
  set pins 0
  set open {}
  set crossed {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {[is_null $net]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$net getSigType] ne $kind} {
        lappend crossed "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {$pins == 0} {
    error "no supply pins in the layout"
  }
  listing "unconnected" $open
  listing "on the other supply" $crossed
  set figures "$pins supply pins, [llength $open] unconnected, [llength $crossed] on the other supply"
  puts $figures
  verdict supply [expr {[llength $open] + [llength $crossed] == 0}] $figures
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A signal net that joins two or more pins must have wires.
section "Routing"
run_check routing {
  set routed 0
  set single 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      incr single
      continue
    }
    if {[is_null [$net getWire]] && [llength [$net getSWires]] == 0} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  listing "unrouted" $unrouted
  set figures "$routed nets routed, [llength $unrouted] unrouted, $single of fewer than two pins"
  puts $figures
  verdict routing [expr {[llength $unrouted] == 0 && $routed > 0}] $figures
}

# ----------------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------------
# The router's reports must exist and be empty, and its last count of
# violations must be 0.
section "Router DRC"
run_check drc {
  set faults {}
  foreach report $::env(LAYOUT_DRC_REPORTS) {
    if {![file exists $report]} {
      lappend faults "missing [file tail $report]"
      puts "[file tail $report]: missing"
    } else {
      puts "[file tail $report]: [file size $report] bytes"
      if {[file size $report] > 0} {
        lappend faults "[file tail $report] not empty"
      }
    }
  }

  set log $::env(LAYOUT_ROUTE_LOG)
  set last ""
  if {![file exists $log]} {
    lappend faults "missing [file tail $log]"
    puts "[file tail $log]: missing"
  } else {
    set channel [open $log]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]]
    close $channel
    if {[llength $counts] == 0} {
      lappend faults "no violation count in [file tail $log]"
    } else {
      set last [lindex $counts end]
      if {$last != 0} {
        lappend faults "$last violations at the end of routing"
      }
    }
    puts "[file tail $log]: [expr {[llength $counts] / 2}] violation counts, the last $last"
  }
  set figures "[llength $::env(LAYOUT_DRC_REPORTS)] reports, final violations [expr {$last eq "" ? "unknown" : $last}]"
  if {[llength $faults] > 0} {
    append figures ", [join $faults {, }]"
  }
  verdict drc [expr {[llength $faults] == 0}] $figures
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup and hold at both corners, on the extracted wires. A driver with loads
# but no parasitics would be timed without its wire, so none is allowed.
section "Slack"
run_check slack {
  if {$sdc_error} {
    error "no constraints"
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[is_null $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
  listing "loaded, no parasitics" $bare
  puts "Drivers without parasitics: [llength $bare] with loads, $unloaded without"

  set faults {}
  if {[llength $bare] > 0} {
    lappend faults "[llength $bare] loaded drivers without parasitics"
  }
  puts [format "\n%-8s %-6s %10s %12s %8s" corner check "WNS (ns)" "TNS (ns)" failing]
  set figures {}
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst] == 0} {
        error "no $check path is timed at the $corner corner"
      }
      set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]

      # Worst slack of each failing endpoint, over all path groups
      set failing [dict create]
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        if {$slack < 0 && (![dict exists $failing $end] || $slack < [dict get $failing $end])} {
          dict set failing $end $slack
        }
      }
      set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]
      puts [format "%-8s %-6s %10.3f %12.3f %8d" $corner $check $wns $tns [dict size $failing]]
      lappend figures [format "%s %s %.3f" $check $corner $wns]
      if {[dict size $failing] > 0} {
        lappend faults [format "%s at %s: WNS %.3f ns, %d endpoints" $check $corner $wns [dict size $failing]]
      }
    }
  }
  foreach corner $corners {
    foreach delay {max min} {
      puts "\nWorst path, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
      report_checks -scenes $corner -path_delay $delay -format full_clock_expanded -digits 3
    }
  }
  set figures [join $figures {, }]
  if {[llength $faults] > 0} {
    append figures "; [join $faults {; }]"
  }
  verdict slack [expr {[llength $faults] == 0}] $figures
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
section "Summary"
set failed 0
foreach check $checks {
  if {![dict exists $results $check]} {
    verdict $check 0 "not run"
  }
  lassign [dict get $results $check] result figures
  puts [format "LAYOUT %-14s %-5s %s" $check $result $figures]
  if {$result ne "pass"} {
    incr failed
  }
}
puts "layout checks: [expr {[llength $checks] - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
