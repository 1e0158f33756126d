# ============================================================================
# path_groups.tcl : setup slack by path group and worst paths by unit
# ============================================================================

# Unit of a pin: the instance path up to its first u_ level, so that a
# generate level in front stays with it (g_band[0].u_sink). Ports and cells
# of no unit are named as such.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set unit {}
  foreach level [split [lindex [split $name /] 0] .] {
    lappend unit $level
    if {[string match u_* $level]} {
      break
    }
  }
  if {[llength $unit] == 1 && ![string match u_* $unit]} {
    return "(no unit)"
  }
  join $unit .
}

# Worst slack, total negative slack and failing endpoints of each group.
# A group without a path stops the report, since its figures would read as
# met.
proc report_group_slack {groups} {
  puts [format "\n%-14s %10s %12s %10s" "path group" "WNS (ns)" "TNS (ns)" "failing"]
  foreach group $groups {
    set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
      error "path group $group has no timed path"
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $end slack]}]
      incr failing
    }
    puts [format "%-14s %10.3f %12.3f %10d" $group $wns $tns $failing]
  }
}

# The worst paths of a group, one per endpoint, with the units at both ends.
proc report_worst_by_unit {group count} {
  puts "\nWorst $count paths of $group"
  puts [format "%9s  %-24s %-24s %s" "slack" "start unit" "end unit" "start -> end"]
  foreach end [find_timing_paths -path_group $group -path_delay max -group_path_count $count \
                 -endpoint_path_count 1] {
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    puts [format "%9.3f  %-24s %-24s %s -> %s" [get_property $end slack] [unit_of $from] [unit_of $to] \
            [get_full_name $from] [get_full_name $to]]
  }
}
