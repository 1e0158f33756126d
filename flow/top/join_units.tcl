# ============================================================================
# join_units.tcl : new buffers into the region of their unit
# ============================================================================
# The placer closes a unit's region to every cell outside its group, so a
# port or repair buffer that joins no group would be pushed out of the region
# that it stands in. Each cell of no unit that stands inside a region
# therefore joins that region's unit where it is. Repeaters that a repair
# spreads along a long net so keep their places: moving them to the edge of
# their neighbours' region stacked them there and left the wire between them
# unbuffered.
#
# After global placement (join_by_neighbours set), a cell outside every
# region also joins the unit that most of its neighbours on nets of up to 32
# loads belong to, and is moved inside that unit's region. Passes repeat so
# that chains of buffers follow their ends. Cells whose neighbours belong to
# no unit stay free.

set block [ord::get_db_block]

set group_of [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set group_of [$inst getName] $group
  }
}

proc nearest_inside {inst region} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach bound [$region getBoundaries] {
    set inside_x [expr {min(max($x, [$bound xMin] + [$box dx]), [$bound xMax] - [$box dx])}]
    set inside_y [expr {min(max($y, [$bound yMin] + [$box dy]), [$bound yMax] - [$box dy])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $inside_x $inside_y $distance]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cells inside a region
# ----------------------------------------------------------------------------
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

set in_place 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [dict exists $group_of [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach entry $region_boxes {
    lassign $entry group x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      dict set group_of [$inst getName] $group
      incr in_place
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Cells outside every region, after global placement
# ----------------------------------------------------------------------------
set joined 0
set moved  0
set by_neighbours [expr {[info exists ::join_by_neighbours] && $::join_by_neighbours}]
for {set pass 0} {$by_neighbours && $pass < 8} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [dict exists $group_of [$inst getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 33} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $group_of $name]} {
          dict incr votes [[dict get $group_of $name] getName]
        }
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set winner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set group  [$block findGroup $winner]
    $group addInst $inst
    dict set group_of [$inst getName] $group
    incr joined
    incr changed

    lassign [nearest_inside $inst [$group getRegion]] x y distance
    if {$distance > 0} {
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
      incr moved
    }
  }
  if {$changed == 0} {
    break
  }
}

set free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $group_of [$inst getName]]} {
    incr free
  }
}
puts "cells joined in place: $in_place, to their neighbours' unit: $joined, moved into its region: $moved, cells of no unit: $free"
