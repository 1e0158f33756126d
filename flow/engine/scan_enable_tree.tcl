# ============================================================================
# scan_enable_tree.tcl : scan enable buffer tree by location
# ============================================================================

# scan_en reaches every scan flop and clock gate, about 3,900 pins. The kit's
# fanout limit of 8 needs a tree of about 560 buffers for them, and design
# repair grew one of 739 on E8 from the bare net. This tree splits the pins
# by halves of their bounding box into groups of at most 8, one buffer at the
# centre of each, and repeats on the buffers' inputs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]

# The port's own input buffer, where the flow put one, drives the tree.
set loads [$enable_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[get_property [lindex [get_lib_cells */[[$port_buffer getMaster] getName]] 0] is_buffer]} {
    set enable_net [[$port_buffer findITerm X] getNet]
  }
}

proc tree_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  # Cut at a multiple of the group size, so that groups come out full.
  set half [expr {(([llength $sorted] + 1) / 2 + $size - 1) / $size * $size}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [tree_groups [lrange $sorted $half end] $size]]
}

set level 0
set added 0
while 1 {
  set points {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $points] <= 8} {
    break
  }
  set cell [expr {$level == 0 ? "sg13g2_buf_1" : ($level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4")}]
  foreach group [tree_groups $points 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / double($dbu)}]
    set pins [lmap point $group {lindex $point 2}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name scan_enable_tree -net_name scan_enable_tree
    incr added
  }
  incr level
}
puts "scan enable tree: $added buffers in $level levels"
