# ============================================================================
# floorplan.tcl : SRAM block, keep-outs and capture fences
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set row     [lindex [$block getRows] 0]
set pitch_y [[$row getSite] getHeight]

set channel  60.0
set keepout  2.0
set pin_band 20.0

# ----------------------------------------------------------------------------
# Line-buffer SRAMs
# ----------------------------------------------------------------------------
# Found by master and taken in the order of their instance names, which
# follows the row index of the line buffer.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
set srams [lmap entry [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $entry 1}]
if {[llength $srams] != 6} {
  error "expected six line-buffer SRAMs, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Block of six
# ----------------------------------------------------------------------------
# The SRAMs stand turned by 90 degrees in two rows of three columns along the
# west edge, so that their pin edges run north to south and the wires that
# leave them cross the other SRAMs on Metal5, which no SRAM obstructs. The
# east column faces the logic core. The two others face each other across a
# shared channel, from which Metal5 crosses the east column.
set master  [[lindex $srams 0] getMaster]
set across  [$master getHeight]
set along   [$master getWidth]
set gap     [expr {int($keepout * $dbu)}]
set spacing [expr {int($channel * $dbu)}]
set site_x  [[$row getSite] getWidth]

proc on_sites {value origin site} {
  expr {$origin + (($value - $origin + $site - 1) / $site) * $site}
}

set column_x [list [$core xMin]]
lappend column_x [on_sites [expr {[lindex $column_x 0] + $across + $spacing}] [$core xMin] $site_x]
lappend column_x [on_sites [expr {[lindex $column_x 1] + $across + 2 * $gap}] [$core xMin] $site_x]
set column_orient {R90 R270 R90}

set row_y [list [$core yMin]]
lappend row_y [expr {[$core yMin] + (([$core yMax] - $along - [$core yMin]) / $pitch_y) * $pitch_y}]

foreach inst $srams index {0 1 2 3 4 5} {
  set column [expr {$index % 3}]
  set x [lindex $column_x $column]
  set y [lindex $row_y [expr {$index / 3}]]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation [lindex $column_orient $column] -exact
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage covers each SRAM and a ring of 2 um around it, so that no
# cell sits under a macro or against its obstruction. The strip between the
# two rows stays free of cells as a channel for wires.
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $gap, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $gap, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $gap, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $gap, [$core yMax])}]
  create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]
}
set block_east   [[[lindex $srams 2] getBBox] xMax]
set between_low  [[[lindex $srams 0] getBBox] yMax]
set between_high [[[lindex $srams 3] getBBox] yMin]
create_blockage -region [lmap value [list [$core xMin] $between_low [expr {$block_east + $gap}] $between_high] \
  {expr {$value / double($dbu)}}]

# ----------------------------------------------------------------------------
# Capture fences
# ----------------------------------------------------------------------------
# The 20 um beside each pin edge holds only the cells at that SRAM's pins: the
# read capture flops that its data outputs drive, the address, control and
# write-data flops that drive it and nothing else, and the tie cells of its
# constant pins and of those flops. The middle 16 um of the shared channel
# stays open for the hold buffers that the repair after the tree adds there.
proc is_tie {inst} {
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

proc loads_only {net cells} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ni $cells} {
      return 0
    }
  }
  return 1
}

proc pin_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend cells [$load getInst]
        }
      }
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {([[$cell getMaster] isSequential] || [is_tie $cell]) && [loads_only $net [list $inst]]} {
      lappend cells $cell
    }
  }
  set cells [lsort -unique $cells]

  set ties {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {[is_tie $driver] && [loads_only $net $cells]} {
        lappend ties $driver
      }
    }
  }
  lsort -unique [concat $cells $ties]
}

proc channel_fence {block name x1 y1 x2 y2 members} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 [expr {min($y1, $y2)}] $x2 [expr {max($y1, $y2)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

foreach inst $srams {
  set box  [$inst getBBox]
  set name [string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]
  if {[$inst getOrient] eq "R90"} {
    set edge [$box xMax]
    set way  1
  } else {
    set edge [$box xMin]
    set way  -1
  }
  set near  [expr {$edge + $way * $gap}]
  set far   [expr {$edge + $way * int(($keepout + $pin_band) * $dbu)}]
  set cells [pin_cells $inst]
  channel_fence $block pins_$name [expr {min($near, $far)}] [$box yMin] [expr {max($near, $far)}] [$box yMax] $cells
  puts "pins_$name: [llength $cells] cells"
}

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------
# The synchronizer's two flops and its test bypass, which drives every reset
# pin of the engine, stand in the middle of the logic core, so that the
# reset tree fans out from the centre. They
# are the flops that rst_n clears and the one gate that takes both rst_n and
# the second flop's output. FIRM keeps them there through placement and
# legalization.
set reset_net [[$block findBTerm rst_n] getNet]
set stages {}
set gates  {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    lappend stages $inst
  } else {
    lappend gates $inst
  }
}
if {[llength $stages] != 2} {
  error "reset synchronizer: rst_n clears [llength $stages] flops, not 2"
}

lassign $stages first second
if {[[$first findITerm D] getNet] eq [[$second findITerm Q] getNet]} {
  lassign $stages second first
}
if {[[$second findITerm D] getNet] ne [[$first findITerm Q] getNet]} {
  error "reset synchronizer: [$second getName] is not fed by [$first getName]"
}

set released [[$second findITerm Q] getNet]
set bypass {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $released} {
      lappend bypass $gate
    }
  }
}
if {[llength $bypass] != 1} {
  error "reset synchronizer: [llength $bypass] gates take both rst_n and [$released getName]"
}

set site_width [[$row getSite] getWidth]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {($block_east + [$core xMax]) / 2}]
set reset_y  [expr {[$core yMin] + (($middle_y - [$core yMin]) / $pitch_y) * $pitch_y}]
set reset_x  [expr {[$core xMin] + (($middle_x - [$core xMin]) / $site_width) * $site_width}]
set orient   NULL
foreach core_row [$block getRows] {
  if {[lindex [$core_row getOrigin] 1] == $reset_y && $orient eq "NULL"} {
    set orient [$core_row getOrient]
  }
}
if {$orient eq "NULL"} {
  error "reset synchronizer: no row at y = [expr {double($reset_y) / $dbu}] um"
}

set x $reset_x
foreach inst [list $first $second {*}$bypass] {
  $inst setOrient $orient
  $inst setLocation $x $reset_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}
puts [format "reset synchronizer: %s, %s and %s at (%.2f, %.2f) um" [$first getName] [$second getName] \
  [[lindex $bypass 0] getName] [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]
