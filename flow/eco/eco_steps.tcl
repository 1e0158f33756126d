# ============================================================================
# eco_steps.tcl : swap, repair and reroute steps of the kit-update ECO
# ============================================================================

set eco_out $::env(ECO_OUT)
set eco_tag $::env(ECO_TAG)
file mkdir $eco_out

proc eco_file {name} {
  file join $::eco_out ${::eco_tag}_$name
}

proc level_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
set corners [dict keys $::env(ECO_CAP_SCALES)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_FROM).odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# The database keeps the technology it was routed with. The updated LEF
# changes only wire capacitance, so its layer values are copied in.
proc lef_capacitance {path} {
  set values {}
  set layer ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
      dict set values $layer area $value
    } elseif {$layer ne "" && [regexp {^\s*EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
      dict set values $layer edge $value
    }
  }
  close $channel
  return $values
}

set capacitance [lef_capacitance $::env(ECO_TECH_LEF)]
if {[dict size $capacitance] == 0} {
  error "eco: no layer capacitance in $::env(ECO_TECH_LEF)"
}
dict for {name values} $capacitance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco: layer $name of $::env(ECO_TECH_LEF) is not in the database"
  }
  if {[dict exists $values area]} {
    $layer setCapacitance [dict get $values area]
  }
  if {[dict exists $values edge]} {
    $layer setEdgeCapacitance [dict get $values edge]
  }
}
puts "eco: capacitance of [dict size $capacitance] layers from $::env(ECO_TECH_LEF)"

source $::env(ECO_RC)
level_hook ECO_ROUTE_TCL

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------
# The kit's new don't-use list comes on top of the flow's own.
set channel [open $::env(ECO_DONT_USE)]
set kit_barred {}
foreach line [split [read $channel] \n] {
  set line [string trim [lindex [split $line #] 0]]
  lappend kit_barred {*}$line
}
close $channel
if {[llength $kit_barred] == 0} {
  error "eco: no cell in $::env(ECO_DONT_USE)"
}
set barred [lsort -unique [concat $kit_barred $::env(ECO_BARRED)]]
set_dont_use $barred

proc barred_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::kit_barred} {
      dict lappend found $master [$inst getName]
    }
  }
  return $found
}

proc report_barred {path} {
  set found [barred_instances]
  set channel [open $path w]
  puts $channel "Instances of the kit's don't-use cells ($::eco_tag)"
  set total 0
  foreach master [lsort $::kit_barred] {
    set names [expr {[dict exists $found $master] ? [dict get $found $master] : {}}]
    puts $channel [format "  %-24s %6d" $master [llength $names]]
    incr total [llength $names]
  }
  puts $channel [format "  %-24s %6d" total $total]
  foreach master [lsort [dict keys $found]] {
    puts $channel "\n$master"
    foreach name [lsort [dict get $found $master]] {
      set inst [$::block findInst $name]
      lassign [$inst getLocation] x y
      puts $channel [format "  %-40s %10.3f %10.3f" $name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  close $channel
  return $total
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed layout goes out as DEF and is extracted by the open extractor
# with the updated rules, as sign-off does. Each corner's copy carries
# sign-off's capacitance scale in its C_UNIT, under the constraints' own
# derates.
proc extract_routed {prefix} {
  set def $prefix.def
  if {![file exists $def]} {
    write_def $def
  }
  set nominal ${prefix}_nominal.spef
  exec env EXTRACT_LEFS=$::env(ECO_LEFS) EXTRACT_DEF=$def EXTRACT_SPEF=$nominal \
    EXTRACT_RULES=$::env(ECO_RULES) \
    $::env(ECO_EXTRACTOR) -no_init -threads $::env(ECO_THREADS) -exit $::env(ECO_EXTRACT_TCL) \
    > ${prefix}_extract.log 2>@1
  dict for {corner scale} $::env(ECO_CAP_SCALES) {
    set spef ${prefix}_$corner.spef
    exec sed "1,30s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
    if {[catch {exec grep -qx "\\*C_UNIT $scale PF" $spef}]} {
      error "eco: no C_UNIT of 1 PF in the first lines of $nominal"
    }
  }
  read_parasitics $prefix
}

proc read_parasitics {prefix} {
  foreach corner $::corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc figures {} {
  set values {}
  foreach scene [sta::scenes] {
    dict set values setup_[$scene name] [format %.4f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    dict set values hold_[$scene name]  [format %.4f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  dict set values setup_wns [format %.4f [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}]]
  dict set values setup_tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  dict set values hold_wns  [format %.4f [expr {min(0.0, [sta::worst_slack_cmd min] * 1e9)}]]
  dict set values hold_tns  [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  dict set values slew      [sta::max_slew_violation_count]
  dict set values capacitance [sta::max_capacitance_violation_count]
  dict set values fanout    [sta::max_fanout_violation_count]
  dict set values barred    [llength [concat {*}[dict values [barred_instances]]]]
  dict set values cells     [llength [$::block getInsts]]
  return $values
}

proc clean {values} {
  expr {[dict get $values setup_wns] >= 0 && [dict get $values hold_wns] >= 0
        && [dict get $values slew] == 0 && [dict get $values capacitance] == 0
        && [dict get $values fanout] == 0 && [dict get $values barred] == 0}
}

proc write_figures {path values} {
  set channel [open $path w]
  dict for {key value} $values {
    puts $channel [format "%-14s %s" $key $value]
  }
  close $channel
}

proc show_figures {title values} {
  puts "\n$title"
  dict for {key value} $values {
    puts [format "  %-14s %s" $key $value]
  }
}

# ----------------------------------------------------------------------------
# Cells before an edit
# ----------------------------------------------------------------------------
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::env(ECO_FILL_CELLS)}
}

# Cells that an edit added, resized or moved, against the states before it
proc changed_cells {before} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set seen {}
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $seen $name] && [lindex $state 0] ni $::env(ECO_FILL_CELLS)} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill comes out before an edit and goes back after routing. Each fill cell
# whose sites are still free returns under its own name and place, so that
# untouched rows stay as they were; new fill closes the other gaps.
proc take_fill {} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
      lappend taken [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $taken] fill cells taken out"
  return $taken
}

proc put_fill {taken changes} {
  set site [expr {round(0.48 * $::dbu)}]
  array set used {}
  # Every placed cell counts, since antenna diodes that the router's repair
  # adds are in no list of changes.
  foreach inst [$::block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
      set used([$box yMin],[expr {$x / $site}]) 1
    }
  }
  set back 0
  foreach entry $taken {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set free 1
    for {set dx 0} {$dx < [$master getWidth]} {incr dx $site} {
      if {[info exists used($y,[expr {($x + $dx) / $site}])]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr back
    }
  }
  filler_placement -prefix ECO_FILL_ $::env(ECO_FILL_CELLS)
  global_connect
  puts "eco: $back of [llength $taken] fill cells back in place"
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------
# Only new and resized cells, and unchanged cells within the window around
# them, may move in legalization: all others are locked around it. Without
# a window a widened cell in a full row can be carried far from its nets
# (228 um on the top); with one the neighbours give way by a site or two.
proc legalize {before} {
  set window [expr {round($::env(ECO_LEGALIZE_WINDOW) * $::dbu)}]
  array set near {}
  foreach inst [expr {$window > 0 ? [$::block getInsts] : {}}] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    for {set y [expr {[$box yMin] - $height}]} {$y <= [$box yMin] + $height} {incr y $height} {
      for {set bin [expr {([$box xMin] - $window) / $window}]} {$bin <= ([$box xMax] + $window) / $window} {incr bin} {
        set near($y,$bin) 1
      }
    }
  }
  set kept {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$window == 0 || ![info exists near($y,[expr {$x / $window}])]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  level_hook ECO_LEGALIZE_TCL
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Options of a level for the end of the incremental route
set eco_route_args {}

# The wires of every net at an added, resized or moved cell go, and the
# router draws them again. global_route -start_incremental must come before
# the edit.
proc reroute {changes} {
  set touched {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental {*}$::eco_route_args
  set drc [eco_file drc.rpt]
  detailed_route -output_drc $drc -verbose 1

  # New wires can break antenna rules again.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route -output_drc $drc -verbose 1
  }
  set markers [llength [regexp -all -inline -line {^violation type:} [read_text $drc]]]
  if {$markers > 0} {
    error "eco: $markers router violations left, see $drc"
  }
  if {[check_antennas]} {
    error "eco: antenna violations left after three repairs"
  }
  return [dict keys $touched]
}

proc read_text {path} {
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Results of a step
# ----------------------------------------------------------------------------
# Cells without a signal pin (fill) hold no device and stay out of the
# netlist.
proc write_netlist {path} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$::block getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $path
}

proc write_changes {path changes nets} {
  set channel [open $path w]
  foreach kind {added resized moved removed} {
    puts $channel [format "%-8s %6d  %s" $kind [llength [dict get $changes $kind]] [lrange [dict get $changes $kind] 0 19]]
  }
  puts $channel [format "%-8s %6d" rerouted [llength $nets]]
  close $channel
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# swap: every instance of a barred cell becomes the allowed cell of the same
# function that ECO_SWAPS names (a delay cell a plain buffer), in place.
# repair: one round of slew, load, setup and hold repair with allowed cells.
# Both route what they touched again and extract. A round that leaves
# setup, hold or the electrical checks worse is written as undone, and the
# caller goes on from the step before it.
proc swap_barred {} {
  set swaps $::env(ECO_SWAPS)
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::kit_barred} {
      continue
    }
    if {![dict exists $swaps $master]} {
      error "eco: no allowed cell named for $master ([$inst getName])"
    }
    set target [dict get $swaps $master]
    if {$target in $::barred} {
      error "eco: $target, named for $master, is barred too"
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr count
  }
  puts "eco: $count barred instances swapped"
}

proc repair {} {
  set held [get_ports -quiet $::env(ECO_HELD_PORTS)]
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if {[llength $held] > 0} {
    set_case_analysis 0 $held
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_remap -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

proc worse {before after} {
  set reasons {}
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    if {[dict get $after $key] < [dict get $before $key]} {
      lappend reasons "$key [dict get $before $key] -> [dict get $after $key]"
    }
  }
  foreach key {slew capacitance fanout} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend reasons "$key [dict get $before $key] -> [dict get $after $key]"
    }
  }
  return $reasons
}

# Port budgets count from the mean clock arrival of the built tree, which
# the constraints find from the parasitics read before them. A load that
# they set is seen only once the parasitics are read again.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

proc run_step {step} {
  if {[file exists $::env(ECO_FROM)_[lindex $::corners 0].spef]} {
    read_parasitics $::env(ECO_FROM)
  } else {
    extract_routed $::env(ECO_FROM)
  }
  read_constraints
  read_parasitics $::env(ECO_FROM)
  set before [figures]
  show_figures "Before $::eco_tag" $before
  if {$step eq "swap"} {
    report_barred [eco_file barred_before.rpt]
  } elseif {[clean $before]} {
    write_figures [eco_file figures.txt] $before
    set channel [open [eco_file verdict.txt] w]
    puts $channel "clean"
    close $channel
    return
  }

  set states [cell_states]
  global_route -start_incremental
  set taken [take_fill]
  if {$step eq "swap"} {
    swap_barred
  } else {
    repair
  }
  legalize $states
  set changes [changed_cells $states]
  set nets [reroute $changes]
  put_fill $taken $changes
  level_hook ECO_ROUTED_TCL

  set prefix [file join $::eco_out $::eco_tag]
  write_db  $prefix.odb
  write_def $prefix.def
  write_netlist $prefix.v
  write_changes [eco_file changes.txt] $changes $nets
  extract_routed $prefix

  set after [figures]
  show_figures "After $::eco_tag" $after
  write_figures [eco_file figures.txt] $after
  report_barred [eco_file barred_after.rpt]

  set verdict kept
  if {$step ne "swap"} {
    set reasons [worse $before $after]
    if {[llength $reasons] > 0} {
      set verdict "undone: [join $reasons {, }]"
    }
  }
  puts "eco: $::eco_tag $verdict"
  set channel [open [eco_file verdict.txt] w]
  puts $channel $verdict
  close $channel
}
