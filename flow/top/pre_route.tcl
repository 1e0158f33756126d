# ============================================================================
# pre_route.tcl : routing layers and antenna diodes at the engines
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/fastroute.tcl
set ::env(MATCH_CELL_FOOTPRINT) 0

# Hold repair in this stage uses buffers of drive 2 and more, as after the
# tree, never delay cells.
set_dont_use $::env(HOLD_BARRED)

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# The engine's abstract has no antenna figures, so a wire into one of its
# inputs, or from one of its outputs to a top gate, can break the rule in
# the GDS while the router's own check passes. Each engine input, and each
# gate that an engine drives, gets a diode beside it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set count  0

proc add_diode {block master net x y} {
  set name "engine_diode_$::diode_index"
  incr ::diode_index
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set ::diode_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bse_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $master $net $x $y
      incr count
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        add_diode $block $master $net $x $y
        incr count
      }
    }
  }
}
puts "Antenna diodes at the engines: $count"

global_connect
detailed_placement
check_placement -verbose
