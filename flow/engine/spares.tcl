# ============================================================================
# spares.tcl : spare cells spread over the core
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Kinds and count
# ----------------------------------------------------------------------------
# One cluster holds a gate of each common function and a scan flop (outside
# the chains, inputs tied), about 1% of the cells in all, for a later
# metal-only change.
set kinds {
  sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1
  sg13g2_sdfrbpq_1
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
  }
}
set clusters [expr {max(1, int(ceil(0.01 * $cells / [llength $kinds])))}]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# A square lattice over the core, without blockages and fences, shrunk until
# it holds enough points.
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend keep_outs {*}[$region getBoundaries]
}

proc free_point {x y keep_outs} {
  foreach box $keep_outs {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# A cluster is laid out in one row from its lattice point eastward.
set span [expr {2 * [[$db findMaster sg13g2_tielo] getWidth]}]
foreach kind $kinds {
  set span [expr {$span + [[$db findMaster $kind] getWidth]}]
}

set area  [expr {double([$core dx]) * [$core dy]}]
set pitch [expr {sqrt($area / $clusters)}]
while 1 {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $span} {set x [expr {$x + $pitch}]} {
      if {[free_point $x $y $keep_outs]} {
        lappend points [list [expr {int($x)}] [expr {int($y)}]]
      }
    }
  }
  if {[llength $points] >= $clusters} {
    break
  }
  set pitch [expr {$pitch * 0.9}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Inputs are tied low, and active-low resets high, by tie cells of the
# cluster. The gates and ties are dont_touch. The flop is left free, because
# a dont_touch flop stops the clock tree builder.
set tie_low  [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set index 0
foreach point [lrange $points 0 [expr {$clusters - 1}]] {
  lassign $point x y
  set low  [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  foreach {master net pin} [list $tie_low $low L_LO $tie_high $high L_HI] {
    set tie [odb::dbInst_create $block $master spare_${index}_[$master getName]]
    [$tie findITerm $pin] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
  }
  foreach kind $kinds {
    set master [$db findMaster $kind]
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match *_B [[$iterm getMTerm] getName]]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
global_connect
puts "spares: $index clusters of [llength $kinds] cells for $cells cells"
