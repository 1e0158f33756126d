# ============================================================================
# capture.tcl : SRAM data flops straight across from their pins
# ============================================================================
# After global placement the flops on the SRAM data pins are put on the rows
# next to the pin edge, each straight across from its pin: the port A
# capture flops on the first row, the port B capture flops on the second and
# the write-data flops on the third. Legalization then only shifts them along
# their row, inside the channel fence. Tie cells are left to the placer,
# because lining them up at their pins as well crowded Metal2 there.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap    [expr {int(2.0 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set first [expr {([$box yMax] + $gap - [$core yMin] + $height - 1) / $height}]
    set rows [lmap depth {0 1 2} {expr {[$core yMin] + ($first + $depth) * $height}}]
  } else {
    set last [expr {([$box yMin] - $gap - [$core yMin]) / $height}]
    set rows [lmap depth {0 1 2} {expr {[$core yMin] + ($last - 1 - $depth) * $height}}]
  }

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set cells {}
    if {[string match {[AB]_DOUT*} $pin]} {
      set depth [expr {[string index $pin 0] eq "A" ? 0 : 1}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend cells [$load getInst]
        }
      }
    } elseif {[string match B_DIN* $pin] && [$net getITermCount] == 2 && [$net getFirstOutput] ne "NULL"} {
      set depth 2
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] isSequential]} {
        lappend cells $driver
      }
    }

    foreach cell $cells {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [lindex $rows $depth]
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "flops put at their SRAM pins: $moved"
