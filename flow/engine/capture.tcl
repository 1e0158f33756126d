# ============================================================================
# capture.tcl : SRAM data flops straight across from their pins
# ============================================================================
# The SRAMs are turned, so their pins run north to south. After global
# placement each flop on an SRAM data pin (read capture on both ports, and
# write data) goes right outside the keep-out, in the row of its pin, or the
# nearest free row. The pins of one bit lie 2 to 5 rows apart, so the three
# kinds share one column. Legalization then only shifts them along their
# row, inside the pin fence. Tie cells are left to the placer, because
# lining them up at their pins as well crowded Metal2 there.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set height [$site getHeight]
set width  [$site getWidth]
set gap    [expr {int(2.0 * $dbu)}]

set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] 1
}

set moved 0
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  set box  [$inst getBBox]
  set east [expr {[$inst getOrient] eq "R90"}]

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    if {[string match {[AB]_DOUT*} $pin]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend cells [$load getInst]
        }
      }
    } elseif {[string match B_DIN* $pin] && [$net getITermCount] == 2 && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] isSequential]} {
        lappend cells $driver
      }
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_row [expr {[$core yMin] + (($pin_y - [$core yMin]) / $height) * $height}]
    foreach cell $cells {
      set cell_width [[$cell getMaster] getWidth]
      if {$east} {
        set x [expr {[$core xMin] + (([$box xMax] + $gap - [$core xMin] + $width - 1) / $width) * $width}]
      } else {
        set x [expr {[$core xMin] + (([$box xMin] - $gap - $cell_width - [$core xMin]) / $width) * $width}]
      }
      foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {$pin_row + $step * $height}]
        if {[dict exists $rows_by_y $y] && ![dict exists $taken "$x $y"]
            && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
          break
        }
      }
      dict set taken "$x $y" 1
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "flops put at their SRAM pins: $moved"
