# ============================================================================
# hold_shift.tcl : hold slack of every endpoint on one SPEF
# ============================================================================

# Layout and libraries
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}

# The SDC reads the built tree on the extracted wires, so the SPEF comes first.
read_spef $::env(HOLD_SPEF)
set ::SIGNOFF_MODE $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Annotation
# A loaded driver without parasitics would be timed without its wire, which
# would hide exactly the shift being measured.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  error "$bare loaded drivers have no parasitics in $::env(HOLD_SPEF)"
}

# Worst hold slack of each endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
    dict set worst $end $slack
  }
}
if {[dict size $worst] == 0} {
  error "no hold check is timed"
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ns"
dict for {end slack} $worst {
  puts $out [format "%s\t%.6f" $end $slack]
}
puts $out "end\t[dict size $worst]"
close $out
puts "hold shift: [dict size $worst] endpoints, worst hold slack\
  [format %.4f [tcl::mathfunc::min {*}[dict values $worst]]] ns"
