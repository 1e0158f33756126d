# ============================================================================
# idle_power.tcl : idle against full-load power of the routed block
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design bse_top
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics, the engine's once for each placement
# ----------------------------------------------------------------------------
read_spef $::env(POWER_TOP_SPEF)
set engines [get_cells -filter "ref_name == bse_engine" *]
if {[llength $engines] != 4} {
  error "idle power: [llength $engines] engines in the top netlist, expected 4"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(POWER_ENGINE_SPEF)
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Simulation activity
# ----------------------------------------------------------------------------
# Verilator's SAIF numbers the bits of a vector from 0 whatever its declared
# range, so the ranges are taken from a VCD header of the same bench. Paths
# are joined with '.' below the scope.
proc read_ranges {file scope} {
  set channel [open $file r]
  set stack {}
  set depth [llength $scope]
  set ranges [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\$var\s+\S+\s+(\d+)\s+\S+\s+(\S+)\s+(.*)\$end} $line -> width name range]} {
      if {![regexp {^\[(-?\d+):(-?\d+)\]} $range -> msb lsb]} {
        set msb [expr {$width - 1}]
        set lsb 0
      }
      if {[lrange $stack 0 $depth-1] eq $scope} {
        dict set ranges [join [concat [lrange $stack $depth end] [list $name]] .] [list $msb $lsb]
      }
    } elseif {[regexp {^\s*\$enddefinitions} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $ranges] == 0} {
    error "idle power: $file declares nothing below [join $scope /]"
  }
  return $ranges
}

# Activity from time zero to one window end, in ps and toggles
proc read_dump {file scope ranges} {
  set channel [open $file r]
  set stack {}
  set in_nets 0
  set scale 0
  set duration 0
  set program unknown
  set signals [dict create]
  set depth [llength $scope]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> name low high toggles]} {
      if {[lrange $stack 0 $depth-1] ne $scope} {
        continue
      }
      set prefix [join [lrange $stack $depth end] .]
      if {$prefix ne ""} {
        append prefix .
      }
      if {$program eq "Verilator" && [regexp {^(.*)\\\[(\d+)\\\]$} $name -> base bit]} {
        set base $prefix[string map {\\ {}} $base]
        if {![dict exists $ranges $base]} {
          error "idle power: no declared range of $base"
        }
        lassign [dict get $ranges $base] msb lsb
        set path $base\[[expr {$msb >= $lsb ? $lsb + $bit : $lsb - $bit}]\]
      } else {
        set path $prefix[string map {\\ {}} $name]
      }
      dict set signals $path [list $high $toggles]
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      set in_nets 1
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      if {$in_nets} {
        set in_nets 0
      } else {
        set stack [lrange $stack 0 end-1]
      }
    } elseif {[regexp {^\s*\(PROGRAM_NAME\s+"([^"]*)"\)} $line -> program]} {
    } elseif {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $line -> number unit]} {
      set scale [expr {$number * ($unit eq "ns" ? 1000 : 1)}]
    } elseif {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration]} {
    }
  }
  close $channel
  if {$scale == 0 || $duration == 0 || [dict size $signals] == 0} {
    error "idle power: $file has no timescale, duration or signal below [join $scope /]"
  }
  return [dict create duration [expr {$duration * $scale}] program $program signals $signals]
}

# Activity between two window ends
proc window {first last} {
  set duration [expr {[dict get $last duration] - [dict get $first duration]}]
  if {$duration <= 0} {
    error "idle power: window of $duration ps"
  }
  set signals [dict create]
  dict for {path end} [dict get $last signals] {
    if {![dict exists $first signals $path]} {
      error "idle power: $path is missing at the start of the window"
    }
    lassign [dict get $first signals $path] high_start toggles_start
    lassign $end high_end toggles_end
    dict set signals $path [list [expr {$high_end - $high_start}] [expr {$toggles_end - $toggles_start}]]
  }
  return [dict create start [dict get $first duration] duration $duration signals $signals]
}

proc signal {window path} {
  if {![dict exists $window signals $path]} {
    error "idle power: the dump has no signal $path"
  }
  return [dict get $window signals $path]
}

set scope [split $::env(POWER_SCOPE) /]
set ranges [read_ranges $::env(POWER_DECLARATIONS) $scope]
set dumps [dict create]
foreach {label file} $::env(POWER_DUMPS) {
  dict set dumps $label [read_dump $file $scope $ranges]
}

# Dump ends against the window ends that the run printed
foreach {label time} $::env(POWER_WINDOWS) {
  set end [expr {[dict get $dumps $label duration] / 1000.0}]
  if {abs($end - $time) > 1.0} {
    error "idle power: the dump to $label ends at $end ns, the run printed $time ns"
  }
}
set windows [dict create \
  load [window [dict get $dumps load_start] [dict get $dumps load_end]] \
  idle [window [dict get $dumps idle_start] [dict get $dumps idle_end]]]
set idle [dict get $windows idle]

# ----------------------------------------------------------------------------
# Window conditions
# ----------------------------------------------------------------------------
# Both clocks run in both windows. Idle means both resets released, no pixel
# beat offered and the ring neither shifting nor updating.
set faults {}
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  dict for {label window} $windows {
    lassign [signal $window $clock] high toggles
    set length [expr {[dict get $window duration] / 1000.0}]
    if {abs($toggles * $period / 2.0 - $length) > 2 * $period} {
      lappend faults "$label: $clock made [expr {$toggles / 2}] cycles in $length ns"
    }
  }
}
foreach input {pix_valid ring_en ring_upd} {
  lassign [signal $idle $input] high toggles
  if {$high != 0 || $toggles != 0} {
    lappend faults "idle: $input is not held at 0"
  }
}
foreach reset {rst_n ring_rst_n} {
  lassign [signal $idle $reset] high toggles
  if {$high != [dict get $idle duration]} {
    lappend faults "idle: $reset is not held released"
  }
}
lassign [signal [dict get $windows load] pix_valid] high toggles
if {$high == 0} {
  lappend faults "load: no pixel beat offered"
}

# ----------------------------------------------------------------------------
# Netlist pins by RTL name
# ----------------------------------------------------------------------------
# A register keeps its RTL name before the '$_' of its flop type, and root
# clock gates and SRAMs keep their wrapper path. Other nets that kept an RTL
# name are annotated at their driver, and clock ports are left to their
# clocks. A target is a cell path, a pin name and whether the pin inverts.
set targets [dict create]
set claimed [dict create]
set registers {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set cell_path [get_full_name $cell]
  set name [string map {/ .} $cell_path]
  if {[get_property $cell is_macro] || ([get_property $cell ref_name] eq "sg13g2_slgcp_1" && [string match *u_cell $cell_path])} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      dict lappend targets $name.[get_name $pin] [list $cell_path [get_name $pin] 0]
      dict set claimed [get_full_name $pin] 1
    }
  } elseif {[get_property $cell is_sequential]} {
    lappend registers $cell
    if {[regexp {^(.*?)\$_} $name -> register] && [dict exists $idle signals $register]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_name [get_name $pin]
        if {$pin_name in {Q Q_N}} {
          dict lappend targets $register [list $cell_path $pin_name [expr {$pin_name eq "Q_N"}]]
          dict set claimed [get_full_name $pin] 1
        }
      }
    }
  }
}
set driven_nets 0
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
  if {[llength $drivers] != 1} {
    continue
  }
  incr driven_nets
  set driver [lindex $drivers 0]
  set name [string map {/ .} [get_full_name $net]]
  if {[dict exists $idle signals $name] && ![dict exists $targets $name]
      && ![dict exists $claimed [get_full_name $driver]]} {
    dict set targets $name [list [list [get_full_name [get_cells -of_objects $driver]] [get_name $driver] 0]]
    dict set claimed [get_full_name $driver] 1
  }
}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni {clk ring_clk}} {
    dict set targets $name [list [list {} $name 0]]
  }
}

# ----------------------------------------------------------------------------
# Annotation file of one window
# ----------------------------------------------------------------------------
# Names are escaped in full, because netlist names hold '.', '[' and '$'.
proc escaped {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

proc write_annotation {file window targets} {
  set duration [dict get $window duration]
  set channel [open $file w]
  puts $channel "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN bse_top)"
  puts $channel "(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)\n(INSTANCE bse_top"
  set pins {}
  dict for {path entries} $targets {
    if {![dict exists $window signals $path]} {
      continue
    }
    lassign [dict get $window signals $path] high toggles
    foreach entry $entries {
      lassign $entry cell_path pin_name inverted
      set level [expr {$inverted ? $duration - $high : $high}]
      set net "(NET ([escaped $pin_name] (T0 [expr {$duration - $level}]) (T1 $level) (TX 0) (TC $toggles)))"
      set opening ""
      set closing ""
      foreach level_name [split $cell_path /] {
        if {$level_name ne ""} {
          append opening "(INSTANCE [escaped $level_name] "
          append closing ")"
        }
      }
      puts $channel "  $opening$net$closing"
      lappend pins [string trimleft $cell_path/$pin_name /]
    }
  }
  puts $channel "))"
  close $channel
  return $pins
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
proc read_json_report {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc power_groups {file} {
  report_power -format json -digits 6 > $file
  set report [read_json_report $file]
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad} {
    if {![regexp "\"$group\": \{(\[^\}\]*)\}" $report -> body]} {
      error "idle power: no $group group in the power report"
    }
    foreach field {internal switching leakage total} {
      if {![regexp "\"$field\": (\[-+0-9.eE\]+)" $body -> value]} {
        error "idle power: no $field power of $group"
      }
      dict set groups $group $field $value
    }
  }
  return $groups
}

# Register power by unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_band\[\d+\]\.u_engine/} $name]} {
    return engines
  } elseif {[regexp {^g_band\[\d+\]\.(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return other
}

proc register_power {file registers} {
  report_power -instances $registers -format json -digits 6 > $file
  set units [dict create]
  foreach {match name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-+0-9.eE]+)} [read_json_report $file]] {
    set unit [unit_of $name]
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $total}]
  }
  if {[dict size $units] == 0} {
    error "idle power: no register in $file"
  }
  return $units
}

# Root gates are the wrapper's cells. The engines' own gates, which
# synthesis made from register enables, have no RTL name and take the
# activity of their enables and clock.
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_cell] -filter "direction == output"]
if {[llength $gates] == 0} {
  error "idle power: no root clock gate in the netlist"
}
set results [dict create]
dict for {label window} $windows {
  set file $::env(POWER_OUT)/$label.saif
  set pins [write_annotation $file $window $targets]
  read_saif -scope bse_top $file
  set annotated [dict create]
  foreach pin $pins {
    dict set annotated $pin 1
  }
  foreach gate $gates {
    if {![dict exists $annotated [get_full_name $gate]]} {
      lappend faults "$label: root clock gate output [get_full_name $gate] has no activity"
    }
  }
  puts "\nActivity of the $label window"
  report_activity_annotation
  report_power -digits 4
  dict set results $label groups [power_groups $::env(POWER_OUT)/$label.json]
  dict set results $label units [register_power $::env(POWER_OUT)/${label}_registers.json $registers]
  dict set results $label nets [llength [lsearch -all $pins */*]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Most registers must take their activity from the dump, or the result
# rests on propagation alone.
puts "\nSummary"
puts "\nActivity: [dict get $dumps idle_end program] SAIF of the RTL workload run, from time zero to each window end"
foreach {label file} $::env(POWER_DUMPS) {
  puts [format "  %-10s %s" $label $file]
}
puts "\nWindows"
puts [format "%-6s %11s %11s %10s %10s %10s %10s" window "from (ns)" "to (ns)" "clk" "ring_clk" "pix_valid" "ring_en"]
dict for {label window} $windows {
  set start [expr {[dict get $window start] / 1000.0}]
  set row [format "%-6s %11.1f %11.1f" $label $start [expr {$start + [dict get $window duration] / 1000.0}]]
  foreach clock {clk ring_clk} {
    append row [format " %10d" [expr {[lindex [signal $window $clock] 1] / 2}]]
  }
  foreach input {pix_valid ring_en} {
    append row [format " %9.1f%%" [expr {100.0 * [lindex [signal $window $input] 0] / [dict get $window duration]}]]
  }
  puts $row
}

puts "\nRoot clock gates, share of clk cycles passed"
puts [format "%-44s %8s %8s" gate load idle]
foreach gate $gates {
  set cell [string map {/ .} [get_full_name [get_cells -of_objects $gate]]]
  set row [format "%-44s" [regsub {(\.u_gate)?\.u_cell$} [regsub {^u_clk_rst\.} $cell {}] {}]]
  dict for {label window} $windows {
    set clock_toggles [lindex [signal $window clk] 1]
    append row [format " %7.1f%%" [expr {100.0 * [lindex [signal $window $cell.GCLK] 1] / $clock_toggles}]]
  }
  puts $row
}

set matched 0
set unmatched [dict create]
foreach cell $registers {
  set name [string map {/ .} [get_full_name $cell]]
  if {[regexp {^(.*?)\$_} $name -> register] && [dict exists $idle signals $register]} {
    incr matched
  } else {
    dict incr unmatched [regsub -all {\d+} $name N]
  }
}
set register_count [llength $registers]
if {$matched < $::env(POWER_MIN_REGISTERS) * $register_count} {
  lappend faults "only $matched of $register_count registers are named in the dump"
}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni {clk ring_clk} && ![dict exists $idle signals $name]} {
    lappend faults "input $name is not in the dump"
  }
}
set annotated_nets [dict get $results idle nets]
puts "\nAnnotation"
puts [format "%-40s %7d of %7d %6.1f%%" "registers named as in the RTL" $matched $register_count [expr {100.0 * $matched / $register_count}]]
puts [format "%-40s %7d of %7d %6.1f%%" "driven nets with activity of their own" $annotated_nets $driven_nets [expr {100.0 * $annotated_nets / $driven_nets}]]
puts "Registers left to propagation, by name pattern:"
foreach {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $unmatched] {
  puts [format "  %7d  %s" $count $pattern]
}

puts "\nRegister power by unit (mW)"
puts [format "%-20s %10s %10s" unit load idle]
foreach unit [lsort [dict keys [dict get $results load units]]] {
  set row [format "%-20s" $unit]
  foreach label {load idle} {
    set units [dict get $results $label units]
    append row [format " %10.3f" [expr {[dict exists $units $unit] ? 1e3 * [dict get $units $unit] : 0.0}]]
  }
  puts $row
}

puts "\nPower at the typical corner (mW)"
puts [format "%-6s %11s %11s %11s %11s %11s %11s" window sequential combin. clock leakage "std cells" "SRAMs"]
dict for {label result} $results {
  set groups [dict get $result groups]
  set cells 0.0
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [dict get $groups $group total]}]
    set leakage [expr {$leakage + [dict get $groups $group leakage]}]
  }
  dict set results $label cells $cells
  puts [format "%-6s %11.3f %11.3f %11.3f %11.3f %11.3f %11.3f" $label \
    [expr {1e3 * [dict get $groups Sequential total]}] \
    [expr {1e3 * [dict get $groups Combinational total]}] \
    [expr {1e3 * [dict get $groups Clock total]}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $cells}] \
    [expr {1e3 * [dict get $groups Macro total]}]]
}

set load_power [dict get $results load cells]
set idle_power [dict get $results idle cells]
if {$load_power <= 0} {
  lappend faults "load: no standard-cell power"
}
set limit $::env(POWER_LIMIT)
set ratio [expr {$load_power > 0 ? $idle_power / $load_power : 1.0}]
puts [format "\nidle / load = %.3f mW / %.3f mW = %.2f%%, limit %.2f%%" \
  [expr {1e3 * $idle_power}] [expr {1e3 * $load_power}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] > 0} {
  puts "IDLE POWER ERROR"
  exit 1
}
if {$ratio > $limit} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
