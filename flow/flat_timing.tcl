# ============================================================================
# flat_timing.tcl : top and engines timed flat, one mode and corner
# ============================================================================

proc section {title} {
  puts "\n[string repeat = 78]\n== $title\n[string repeat = 78]"
}

# One figure a line, for the summary
proc figure {name value} {
  puts "FLAT $name $value"
}

figure mode   $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
section "Design"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

link_design bse_top

# Without LEF, a cell that no Liberty file defines would become an empty box.
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set boxes [lmap cell $leaves {
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  get_full_name $cell
}]
if {[llength $boxes] > 0} {
  error "flat timing: [llength $boxes] cells without Liberty, such as [lindex $boxes 0]"
}

# Each engine must be its routed netlist, never a timing view.
if {[llength [get_lib_cells -quiet */bse_engine]] != 0} {
  error "flat timing: a Liberty cell bse_engine is loaded"
}
set engines {}
foreach name $::env(FLAT_ENGINES) {
  set engine [get_cells -quiet $name]
  if {[llength $engine] != 1 || [get_property $engine ref_name] ne "bse_engine"
      || ![get_property $engine is_hierarchical]} {
    error "flat timing: $name is not an instance of the engine's netlist"
  }
  lappend engines $engine
}

# Every engine pin must meet a net of the top.
set open_pins {}
foreach engine $engines {
  foreach pin [get_pins -of_objects $engine] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      lappend open_pins [get_full_name $pin]
    }
  }
}
foreach name $open_pins {
  puts "  engine pin without a net: $name"
}
figure engine_pins_open [llength $open_pins]
puts [format "%-24s %8s" instance "cells"]
puts [format "%-24s %8d" "top level" [llength [get_cells *]]]
foreach engine $engines {
  puts [format "%-24s %8d" [get_full_name $engine] [llength [get_cells [get_full_name $engine]/*]]]
}
figure leaf_cells [llength $leaves]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The engine's SPEF is read once under each instance.
section "Parasitics"

# A pin that the SPEF names and the netlist lacks is warned once (STA-1647)
# and again at each of its resistors and capacitors (STA-1654). Only the
# first is kept, so that the message limit of the tool is not reached.
suppress_message STA 1654
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
}

# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat timing: unannotated driver $name is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
regexp {Found (\d+) partially} $annotation -> partial
puts "Drivers without parasitics: $unloaded with no load, [llength $loaded] with loads, $partial in part"
foreach name $loaded {
  puts "  loaded, no parasitics: $name"
}
figure unannotated_loaded [llength $loaded]
figure partially_annotated $partial

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival of the built tree, which the
# SDC finds only with clock_tree_built set.
section "Constraints"
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top bounds the core reset's release into each engine by one period,
# without hold, at the engine's rst_n pin, because the engine's own
# synchronizer retimes it (see the top's constraints). Flat, that pin is no
# endpoint, so the same bound goes to the synchronizer's clear pins.
set engine_sync [get_pins {g_band*.u_engine/u_reset_sync.u_release.*/RESET_B}]
if {[llength $engine_sync] != 8} {
  error "flat timing: found [llength $engine_sync] engine synchronizer clear pins, not 8"
}
set core_sync_clock [get_pins {u_clk_rst.u_core_reset.u_release.q*/CLK}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $core_sync_clock -to $engine_sync
set_false_path -hold -from $core_sync_clock -to $engine_sync
puts "engine reset release: [llength $engine_sync] synchronizer clear pins bounded by one core period"
foreach clock [all_clocks] {
  puts [format "%-10s period %7.3f ns" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
  section "[string totitle $check]"
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    error "flat timing: no $check path is timed"
  }
  set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]

  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $failing $end] || $slack < [dict get $failing $end])} {
      dict set failing $end $slack
    }
  }
  set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]

  puts [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $wns $tns [dict size $failing]]
  figure ${check}_wns [format %.3f $wns]
  figure ${check}_tns [format %.3f $tns]
  figure ${check}_failing [dict size $failing]
  report_worst_slack -$delay -digits 3
  report_tns -$delay -digits 3

  puts "\nWorst endpoints of each path group"
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  puts "\nWorst path"
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}

# ----------------------------------------------------------------------------
# Engine boundary
# ----------------------------------------------------------------------------
# Paths that enter an engine through its input pins or leave it through its
# outputs. The clock pin carries no data path.
section "Engine boundary"
set boundary_inputs  [get_pins -of_objects $engines -filter "direction == input && name != clk"]
set boundary_outputs [get_pins -of_objects $engines -filter "direction == output"]

puts [format "%-22s %10s %10s %10s %10s" "worst slack (ns)" "setup in" "setup out" "hold in" "hold out"]
set boundary_worst [dict create setup {} hold {}]
foreach engine $engines {
  set row {}
  foreach {check delay} {setup max hold min} {
    foreach direction {input output} {
      set pins [get_pins -of_objects $engine -filter "direction == $direction && name != clk"]
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend row "-"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      lappend row [format %.3f $slack]
      dict lappend boundary_worst $check $slack
    }
  }
  puts [format "%-22s %10s %10s %10s %10s" [get_full_name $engine] {*}$row]
}
foreach check {setup hold} {
  if {[llength [dict get $boundary_worst $check]] == 0} {
    error "flat timing: no $check path crosses the engine boundary"
  }
  figure boundary_${check}_wns [format %.3f [tcl::mathfunc::min {*}[dict get $boundary_worst $check]]]
}

foreach {label delay pins} [list "setup into the engines" max $boundary_inputs \
                                 "setup out of the engines" max $boundary_outputs \
                                 "hold into the engines" min $boundary_inputs \
                                 "hold out of the engines" min $boundary_outputs] {
  puts "\nWorst endpoints, $label"
  report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  puts "\nWorst path, $label"
  report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 3
}

# ----------------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------------
# Read paths leave the macros' outputs, and the address, data and enables end
# at their inputs, each clocked by the flat tree.
section "SRAM paths"
set bank_srams   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set engine_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
puts [format "%-14s %6s %10s %10s %10s %10s" "worst slack" macros "read setup" "read hold" "in setup" "in hold"]
set sram_worst [dict create setup {} hold {}]
foreach {label srams} [list "bank SRAMs" $bank_srams "engine SRAMs" $engine_srams] {
  if {[llength $srams] == 0} {
    error "flat timing: no $label"
  }
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set inputs  [get_pins -of_objects $srams -filter "direction == input && name !~ *CLK"]
  set row {}
  foreach {check delay} {setup max hold min} {
    foreach {option pins} [list -through $outputs -to $inputs] {
      set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend row "-"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      lappend row [format %.3f $slack]
      dict lappend sram_worst $check $slack
    }
  }
  lassign $row read_setup input_setup read_hold input_hold
  puts [format "%-14s %6d %10s %10s %10s %10s" $label [llength $srams] $read_setup $read_hold $input_setup $input_hold]
}
foreach check {setup hold} {
  if {[llength [dict get $sram_worst $check]] == 0} {
    error "flat timing: no $check path meets an SRAM"
  }
  figure sram_${check}_wns [format %.3f [tcl::mathfunc::min {*}[dict get $sram_worst $check]]]
}

set all_srams [concat $bank_srams $engine_srams]
set sram_outputs [get_pins -of_objects $all_srams -filter "direction == output"]
set sram_inputs  [get_pins -of_objects $all_srams -filter "direction == input && name !~ *CLK"]
puts "\nWorst read path, setup"
report_checks -path_delay max -through $sram_outputs -format full_clock_expanded -digits 3
puts "\nWorst input path, hold"
report_checks -path_delay min -to $sram_inputs -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Late rising arrival at every clocked register and SRAM clock pin, grouped
# by where the sink lies. Pins that no clock reaches (the spare flops) are
# left out.
section "Clock latency"
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name =~ ?_CLK"]
}

set groups [dict create]
set engine_names [lmap engine $engines {get_full_name $engine}]
foreach pin $sinks {
  set time [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $time] || abs($time) > 1e6 || [llength $clocks] != 1} {
    continue
  }
  set name [get_full_name $pin]
  set macro [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]
  set place "top"
  foreach engine $engine_names {
    if {[string first "$engine/" $name] == 0} {
      set place $engine
    }
  }
  if {$place eq "top"} {
    set label [expr {$macro ? "bank SRAMs" : "top registers"}]
  } else {
    set label [expr {$macro ? "$place SRAMs" : "$place registers"}]
  }
  dict lappend groups [list [get_name $clocks] $label] $time
}

puts [format "%-9s %-30s %6s %8s %8s %8s %8s" clock group pins "min" "mean" "max" "spread"]
set means [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock label
  set times [dict get $groups $key]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict lappend means $clock $label $mean $low $high
  puts [format "%-9s %-30s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $times] $low $mean $high [expr {$high - $low}]]
}
foreach label [list "top registers" "bank SRAMs" {*}[lmap name $engine_names {string cat $name " registers"}]] {
  if {![dict exists $groups [list clk $label]]} {
    error "flat timing: no clk sink among the $label"
  }
}

puts ""
puts [format "%-9s %12s %12s %15s" clock "all sinks" "group means" "register means"]
foreach clock [dict keys $means] {
  set all_means {}
  set register_means {}
  set lows {}
  set highs {}
  foreach {label mean low high} [dict get $means $clock] {
    lappend all_means $mean
    if {[string match "*registers" $label]} {
      lappend register_means $mean
    }
    lappend lows $low
    lappend highs $high
  }
  set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
  set group_spread [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}]
  set register_spread [expr {[tcl::mathfunc::max {*}$register_means] - [tcl::mathfunc::min {*}$register_means]}]
  puts [format "%-9s %12.3f %12.3f %15.3f" $clock $spread $group_spread $register_spread]
  figure ${clock}_latency_spread [format %.3f $spread]
  figure ${clock}_group_mean_spread [format %.3f $group_spread]
  figure ${clock}_register_mean_spread [format %.3f $register_spread]
}
puts ""
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# The spare cells are tied off on purpose, so their pins are counted apart.
section "Constraint coverage"
with_output_to_variable coverage {check_setup -verbose}
puts $coverage
set counted 0
set spare 0
set other {}
foreach line [split $coverage \n] {
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "Warning:*" $item]} {
    if {![regexp {^Warning: There (?:are|is) (\d+) } $item -> count]} {
      error "flat timing: unread check_setup line: $item"
    }
    incr counted $count
  } elseif {[string match "spare_*" [lindex [split $item /] end-1]]} {
    incr spare
  } else {
    lappend other $item
  }
}
if {$counted != $spare + [llength $other]} {
  error "flat timing: check_setup counts $counted items but lists [expr {$spare + [llength $other]}]"
}
puts "check_setup: $spare pins of spare cells, [llength $other] other items"
figure check_setup_spare $spare
figure check_setup_other [llength $other]

# ----------------------------------------------------------------------------
# Electrical checks
# ----------------------------------------------------------------------------
section "Electrical checks"
with_output_to_variable pulse {report_check_types -min_pulse_width -violators -digits 3}
puts $pulse
figure min_pulse_width_violations [regexp -all -line {\(VIOLATED\)} $pulse]
report_check_types -max_slew -max_capacitance -max_fanout -max_count 20 -digits 3
figure max_slew_violations [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]
figure max_fanout_violations [sta::max_fanout_violation_count]

figure end 1
