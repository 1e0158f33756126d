# ============================================================================
# views.tcl : abstract, timing, netlist and constraint views of a block
# ============================================================================

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# A session without constraints writes only the abstract and the netlists.
# A sign-off mode also tells the constraints that the tree is built, so port
# budgets count from the mean clock arrival. Without a mode the constraints
# take the layout flow's own.
if {[info exists ::env(VIEW_MODE)]} {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
  set ::clock_tree_built 1
}

# Routed parasitics come from a SPEF, which is read again after the
# constraints, because a load set once an arrival was asked for is not seen
# until then. Earlier stages are extracted or estimated here.
if {![info exists ::env(VIEW_SDC)]} {
  puts "no constraints: layout views only"
} elseif {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(VIEW_RC)
  set stage $::env(VIEW_STAGE)
  if {$stage in {cts route}} {
    set_propagated_clock [all_clocks]
  }
  if {$stage eq "route"} {
    extract_parasitics -for_timing -ext_model_file $::env(VIEW_EXTRACTION_RULES)
  } else {
    estimate_parasitics -placement
  }
}

# Every driver of a loaded net must have the SPEF's parasitics, so that a
# SPEF of another layout can't pass unseen.
if {[info exists ::env(VIEW_SPEF)]} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [[get_pins $name] net]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      error "views: unannotated driver $name is no pin or port"
    }
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  regexp {Found (\d+) partially} $annotation -> partial
  puts "drivers of loaded nets without parasitics: [llength $missing], in part: $partial"
  if {[llength $missing] > 0 || $partial > 0} {
    error "views: [llength $missing] loaded drivers without parasitics, such as [lindex $missing 0], and $partial in part"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Only one corner's libraries are loaded in this session, because with
# several loaded every view takes the slow clock-to-output.
if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) \
    $::env(VIEW_LIBERTY)
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  write_sdc -digits 4 $::env(VIEW_CONSTRAINTS)
}

# Cells without a signal pin (the fill) hold no device and are left out.
# Antenna diodes stay, since they load their nets and the layout holds them.
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
  puts "left out of the netlists: $physical"
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_POWER_NETLIST)
}
