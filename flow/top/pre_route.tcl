# ============================================================================
# pre_route.tcl : routing layers, engine output buffers and diodes
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/fastroute.tcl
set ::env(MATCH_CELL_FOOTPRINT) 0

# Hold repair in this stage uses buffers of drive 2 and more, as after the
# tree, never delay cells.
set_dont_use $::env(HOLD_BARRED)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffers at the engines' outputs
# ----------------------------------------------------------------------------
# An engine output that feeds more than one gate of the top drives a buffer
# set on its pin instead, and the buffer drives those gates. Every gate on an
# engine's output net gets a diode below, and on T11 the engine's own output
# buffers so drove up to 12 pins against their fanout limit of 8, which
# neither level's repair sees. Behind the buffer the net is the top's alone,
# so the top's repair and the router's antenna check see all of it.
set buffer_master [[ord::get_db] findMaster $::env(ENGINE_OUTPUT_BUFFER)]
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bse_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set gates [lmap load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set load
    }]
    if {[llength $gates] < 2} {
      continue
    }
    set name "engine_buffer_$buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    foreach load $gates {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "Buffers at the engines' outputs: $buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# The engine's abstract has no antenna figures, so a wire into one of its
# inputs, or from one of its outputs to a top gate, can break the rule in
# the GDS while the router's own check passes. Each engine input, and each
# gate that an engine drives, gets a diode beside it.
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
