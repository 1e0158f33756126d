# ============================================================================
# clock_report.tcl : clock arrival by group of sinks, one corner
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins and the clock pins of macros and blocks, each taken
# once, with the latest rising arrival of this corner. Pins that no clock
# reaches (the spare flops) are left out.
set sinks [all_registers -clock_pins]
foreach cell [get_cells * -filter "is_macro"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}

set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double -strict $time] || abs($time) > 1e6 || [dict exists $arrivals $name]} {
    continue
  }
  dict set arrivals $name $time
}
if {[dict size $arrivals] == 0} {
  error "clock report: no clock pin has an arrival"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
puts [format "Corner %s, %d clock pins" $::env(CLOCK_CORNER) [dict size $arrivals]]
puts [format "%-28s %7s %9s %9s %9s %9s" group pins "min (ns)" "mean" "max" "spread"]
set spread 0
foreach {label pattern} $::env(CLOCK_GROUPS) {
  set times {}
  dict for {name time} $arrivals {
    if {[string match $pattern $name]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "clock report: group $label ($pattern) has no clock pin"
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}
report_clock_skew -setup -digits 3
