# ============================================================================
# pdn_metal5.tcl : Metal5 straps of the engine grid
# ============================================================================
# Sourced after the grid of pdn.tcl is built. Horizontal Metal5 straps cross
# the logic core from the SRAM block's keep-out to the core's east edge, and
# via arrays join each to the upright TopMetal1 straps of its net. Each strap
# lies half a row above a rail of its own net, between that rail and the next
# one, so that it meets no rail's via stack. Metal5 over the SRAM block and its
# channels stays free for the signals that cross the SRAMs.

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set metal5  [$tech findLayer Metal5]
set top1    [$tech findLayer TopMetal1]
set rail    [$tech findLayer Metal1]

# Strap width in um; pitch, first power strap and ground offset in rows.
# 16 rows are 60.48 um, and an odd offset puts the ground strap above a
# ground rail.
set strap_width    1.8
set pitch_rows     16
set power_row      5
set ground_rows    7
set keepout        2.0

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {round($strap_width * $dbu / 2)}]

# ----------------------------------------------------------------------------
# Extent: east of the SRAM block and its keep-out
# ----------------------------------------------------------------------------
set west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set west [expr {max($west, [[$inst getBBox] xMax])}]
  }
}
if {$west == 0} {
  error "pdn_metal5: no SRAM found"
}
set west [expr {$west + round($keepout * $dbu)}]
set east [$core xMax]

# ----------------------------------------------------------------------------
# Rails and TopMetal1 straps of each net
# ----------------------------------------------------------------------------
foreach name {VDD VSS} {
  set swires [[$block findNet $name] getSWires]
  if {[llength $swires] == 0} {
    error "pdn_metal5: $name has no grid"
  }
  set wire($name) [lindex $swires 0]
  set columns($name) {}
  set rails($name) {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $top1 && [$box getDY] > [$box getDX]} {
        lappend columns($name) [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $rail && [$box getDX] > [$box getDY]} {
        lappend rails($name) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $columns($name)] == 0 || [llength $rails($name)] == 0} {
    error "pdn_metal5: $name has no TopMetal1 strap or no rail"
  }
  set rails($name) [lsort -integer -unique $rails($name)]
}

# ----------------------------------------------------------------------------
# Via between a strap and a TopMetal1 strap
# ----------------------------------------------------------------------------
# The grid's own Metal5 to TopMetal1 via of the least height, placed in two
# rows across the strap at the via's own cut pitch.
set template ""
foreach via [$block getVias] {
  set layers [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
  if {$layers ne [lsort {Metal5 TopVia1 TopMetal1}]} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $metal5} {
      set height [$box getDY]
    }
  }
  if {$template eq "" || $height < $template_height} {
    set template $via
    set template_height $height
  }
}
if {$template eq ""} {
  error "pdn_metal5: the grid has no Metal5 to TopMetal1 via"
}
set cuts [lsort -integer -unique [lmap box [$template getBoxes] {
  if {[[$box getTechLayer] getName] ne "TopVia1"} { continue }
  $box xMin
}]]
if {[llength $cuts] < 2} {
  error "pdn_metal5: via [$template getName] has fewer than two cuts in a row"
}
set cut_pitch [expr {[lindex $cuts 1] - [lindex $cuts 0]}]
if {$cut_pitch + $template_height > 2 * $half_width} {
  error "pdn_metal5: two rows of [$template getName] do not fit a strap of $strap_width um"
}

# ----------------------------------------------------------------------------
# Straps and vias
# ----------------------------------------------------------------------------
set straps 0
set vias 0
foreach {name first} [list VDD $power_row VSS [expr {$power_row + $ground_rows}]] {
  for {set row $first} {1} {incr row $pitch_rows} {
    set below  [expr {[$core yMin] + $row * $row_height}]
    set centre [expr {$below + $row_height / 2}]
    if {$centre + $half_width > [$core yMax]} {
      break
    }
    if {$below ni $rails($name)} {
      error "pdn_metal5: the rail at [expr {$below / double($dbu)}] um is not one of $name"
    }
    odb::dbSBox_create $wire($name) $metal5 $west [expr {$centre - $half_width}] \
      $east [expr {$centre + $half_width}] STRIPE
    incr straps
    foreach column $columns($name) {
      lassign $column x1 x2
      if {$x1 < $west || $x2 > $east} {
        continue
      }
      foreach shift [list [expr {-$cut_pitch / 2}] [expr {$cut_pitch / 2}]] {
        odb::dbSBox_create $wire($name) $template [expr {($x1 + $x2) / 2}] \
          [expr {$centre + $shift}] STRIPE
        incr vias
      }
    }
  }
}
puts "pdn_metal5: $straps straps of $strap_width um on Metal5 from\
  [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um, $vias vias of\
  [$template getName] to TopMetal1"
