# ============================================================================
# spares.tcl : spare cells of the top in its unit regions
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Kinds and count
# ----------------------------------------------------------------------------
# The engine's cluster: a gate of each common function and a scan flop
# outside the chains, about 1% of the top's own cells in all.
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

set tie_low  [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set span [expr {[$tie_low getWidth] + [$tie_high getWidth]}]
foreach kind $kinds {
  set span [expr {$span + [[$db findMaster $kind] getWidth]}]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Every blockage is kept clear, the macros' keep-outs and the soft channels
# beside the engines alike. A cluster must lie wholly inside one unit region,
# and then joins its unit, or wholly outside all of them, because
# legalization moves a unit's cells into its region and every other cell out.
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach bound [$region getBoundaries] {
    lappend region_boxes [list $group [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
  }
}

proc cluster_home {x1 y1 x2 y2 keep_outs region_boxes} {
  foreach box $keep_outs {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return {}
    }
  }
  foreach entry $region_boxes {
    lassign $entry group bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
      return $group
    }
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return {}
    }
  }
  return free
}

# A square lattice on the rows and sites, shrunk until it holds enough
# clusters. The clusters then take evenly spaced points of it, so that the
# surplus does not leave the north of the core without spares.
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $clusters)}]
while 1 {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $row_height} {set y [expr {$y + $pitch}]} {
    set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $span} {set x [expr {$x + $pitch}]} {
      set site_x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
      set home [cluster_home $site_x $row_y [expr {$site_x + $span}] [expr {$row_y + $row_height}] \
        $keep_outs $region_boxes]
      if {$home ne ""} {
        lappend points [list $site_x $row_y $home]
      }
    }
  }
  if {[llength $points] >= $clusters} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
set chosen {}
for {set i 0} {$i < $clusters} {incr i} {
  lappend chosen [lindex $points [expr {$i * [llength $points] / $clusters}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Inputs are tied low, and active-low resets high, by tie cells of the
# cluster. The gates and ties are dont_touch. The flop is left free, because
# a dont_touch flop stops the clock tree builder.
set index 0
set by_home [dict create]
foreach point $chosen {
  lassign $point x y home
  set members {}
  set low  [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  foreach {master net pin} [list $tie_low $low L_LO $tie_high $high L_HI] {
    set tie [odb::dbInst_create $block $master spare_${index}_[$master getName]]
    [$tie findITerm $pin] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend members $tie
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
    lappend members $inst
    set x [expr {$x + [$master getWidth]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  if {$home ne "free"} {
    foreach member $members {
      $home addInst $member
    }
    set home [$home getName]
  }
  dict incr by_home $home
  incr index
}
global_connect

puts "spares: $index clusters of [llength $kinds] cells for $cells cells"
dict for {home count} $by_home {
  puts [format "  %-14s %3d clusters" $home $count]
}
