# ============================================================================
# wide_straps.tcl : routing blockages beside the wide supply straps
# ============================================================================
# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is
# wider than 2.5 um and they run side by side for more than 50 um. The
# technology LEF gives TopMetal2 one spacing of 2.0 um, so neither router
# sees the rule. Each strap that the grid drew gets a blockage along both
# sides, as wide as the rule's spacing less the LEF's, before global
# routing, so that no signal wire is ever laid beside it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(WIDE_LAYER)]
if {$layer eq "NULL"} {
  error "wide straps: no layer $::env(WIDE_LAYER)"
}

set min_width [expr {round($::env(WIDE_WIDTH) * $dbu)}]
set min_run   [expr {round($::env(WIDE_RUN) * $dbu)}]
set halo      [expr {round($::env(WIDE_SPACE) * $dbu) - [$layer getSpacing]}]
set die       [$block getDieArea]

# Straps by query
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set width  [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$width > $min_width && $length > $min_run} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "wide straps: the grid has no $::env(WIDE_LAYER) strap wider than $::env(WIDE_WIDTH) um"
}

# Blockages on both long sides
set count 0
foreach strap $straps {
  lassign $strap x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set sides [list [list $x1 $y2 $x2 [expr {$y2 + $halo}]] [list $x1 [expr {$y1 - $halo}] $x2 $y1]]
  } else {
    set sides [list [list $x2 $y1 [expr {$x2 + $halo}] $y2] [list [expr {$x1 - $halo}] $y1 $x1 $y2]]
  }
  foreach side $sides {
    lassign $side bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, [$die xMin])}]
    set by1 [expr {max($by1, [$die yMin])}]
    set bx2 [expr {min($bx2, [$die xMax])}]
    set by2 [expr {min($by2, [$die yMax])}]
    if {$bx2 > $bx1 && $by2 > $by1} {
      odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2
      incr count
    }
  }
}
puts "Wide straps: $count blockages of [expr {$halo / double($dbu)}] um beside [llength $straps] $::env(WIDE_LAYER) straps"
