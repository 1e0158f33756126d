# ============================================================================
# floorplan.tcl : engines, banks, keep-outs and unit regions of the top
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

proc microns {value dbu} {
  expr {double($value) / $dbu}
}

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

# ----------------------------------------------------------------------------
# Engines and banks
# ----------------------------------------------------------------------------
# Taken in the order of their instance names, which follows the band index.
set engine_insts [instances_of $block $engine_master]
set bank_insts   [instances_of $block $bank_master]
if {[llength $engine_insts] != $engines || [llength $bank_insts] != $engines} {
  error "expected $engines engines and banks, found [llength $engine_insts] and [llength $bank_insts]"
}

foreach inst $engine_insts x $engine_xs {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [microns $x $dbu] [microns $engine_south $dbu]]
}

foreach inst $bank_insts x $bank_xs {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [microns $x $dbu] [microns $bank_south $dbu]]
}

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------
# A hard blockage covers each macro and a ring of 2 um around it. The
# channels between the engines and the margins beside them get soft
# blockages, so that they hold only the grid, wires and repair buffers.
proc block_box {x1 y1 x2 y2 core dbu args} {
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}] {*}$args
}

foreach inst [concat $engine_insts $bank_insts] {
  set box [$inst getBBox]
  block_box [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] $core $dbu
}

set edges [list [$core xMin]]
foreach x $engine_xs {
  lappend edges [expr {$x - $keepout}] [expr {$x + $engine_width + $keepout}]
}
lappend edges [$core xMax]
foreach {west east} $edges {
  block_box $west [expr {$engine_south - $keepout}] $east [expr {$engine_north + $keepout}] \
    $core $dbu -soft
}

# Each engine's 119 north pins stand on Metal2 within 113 um of its east
# end, under the dense logic band. On T10 the router detoured nets there by
# up to 2.4 mm, which broke the slew limit. The rows just above each pin
# group hold no cells, so that its wires can spread out before they enter
# the band.
set pin_margin [expr {20 * $dbu}]
set pin_depth  [expr {5 * $row_height}]
foreach inst $engine_insts {
  set top  [[$inst getBBox] yMax]
  set west {}
  set east {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] < $top} {
      continue
    }
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
  }
  if {$west eq ""} {
    error "engine [$inst getName]: no signal pin on its north edge"
  }
  block_box [expr {$west - $pin_margin}] [expr {$top + $keepout}] \
    [expr {$east + $pin_margin}] [expr {$top + $keepout + $pin_depth}] $core $dbu
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Cells are found by the instance path that synthesis gives their registers,
# clock gates and macros, read without the escapes that the database puts
# before brackets. Combinational cells carry no unit name: each joins the
# unit of the nearest register or bank that it feeds (below). The placer
# closes a region that holds cells to all other cells, so the regions leave
# the reserve at the west end of the logic band and the gaps between the
# banks to the cells of no unit. Buffers that placement adds join their
# unit in a later step (join_units.tcl).
proc unit_region {block name boxes prefixes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set name_of [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name_of]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no instance starts with $prefixes"
  }
  puts "region $name: $members cells"
}

# Pixel strip: each band's input slice, registers and FIFO under its own
# engine, to the middle of the channels on either side, and the shared
# framing and ready logic in the middle of the strip, below the pixel
# control pins.
set strip_north [expr {$engine_south - $keepout}]
set middle      [expr {[lindex $engine_xs 1] + $engine_width + $channel / 2}]
set control     [expr {60 * $dbu}]
set band 0
foreach x $engine_xs {
  set west [expr {max([$core xMin], $x - $channel / 2)}]
  set east [expr {min([$core xMax], $x + $engine_width + $channel / 2)}]
  if {$band == 1} {
    set east [expr {$middle - $control}]
  }
  if {$band == 2} {
    set west [expr {$middle + $control}]
  }
  set prefixes [list "u_pix_dist.g_band\[$band\]."]
  for {set i 0} {$i < 32} {incr i} {
    lappend prefixes "u_pix_dist.in_data\[[expr {32 * $band + $i}]\]"
  }
  unit_region $block pixel_band_$band [list [list $west [$core yMin] $east $strip_north]] $prefixes
  incr band
}
unit_region $block pixel_control \
  [list [list [expr {$middle - $control}] [$core yMin] [expr {$middle + $control}] $strip_north]] \
  {u_pix_dist.}

# Bank channels: each sink with its bank's write and capture flops, in the
# 40 um under its bank, to the middle of the channels on either side.
set band 0
foreach x $engine_xs {
  set west [expr {max([$core xMin], $x - $channel / 2)}]
  set east [expr {min([$core xMax], $x + $engine_width + $channel / 2)}]
  unit_region $block sink_$band [list [list $west $band_north $east $channel_north]] \
    [list "g_band\[$band\].u_sink."]
  incr band
}

# Logic band: the east block flush with the east edge, where the result and
# the ring leave, and the sorter with its peak list west of it. Their widths
# share the band, less 20 um of reserve at the west end, in proportion to
# their cells in the trial netlist: about 271,000 um2 of sorter and peak list
# and 234,000 um2 of east block, each at about 67%. A reserve of 100 um held
# 12 cells, since the cells of no unit stand in the gaps between the banks,
# while the two regions beside it stood at 83%.
set reserve      [expr {20 * $dbu}]
set sorter_share [expr {271.0 / (271.0 + 234.0)}]
set shared       [expr {[$core dx] - $reserve}]
set east_west    [expr {(int([$core xMax] - (1.0 - $sorter_share) * $shared) / $site_width) * $site_width}]
set sorter_west  [expr {[$core xMin] + $reserve}]
unit_region $block sorter [list [list $sorter_west $band_south $east_west $band_north]] \
  {u_sorter. u_peak_list.}
unit_region $block east_block [list [list $east_west $band_south [$core xMax] $band_north]] \
  {u_refine. u_fit. u_result_out. u_cfg_ring. u_frame_ctx.}

# Clock and reset: the synchronizers, enables and root gates between banks 1
# and 2, under the clock pin.
set west [expr {[lindex $bank_xs 1] + $bank_width + $keepout}]
set east [expr {[lindex $bank_xs 2] - $keepout}]
unit_region $block clock_reset [list [list $west $bank_south $east [$core yMax]]] {u_clk_rst.}

# ----------------------------------------------------------------------------
# Combinational cells
# ----------------------------------------------------------------------------
# A breadth-first walk back from the registers of every unit, from each
# bank for its sink and from each engine's pins, gives each gate the unit of
# the nearest load that it feeds. Nets of more than 32 loads (reset, enables, the key broadcast) are
# not followed, so that their drivers stay free.
set unit_of [dict create]
set queue {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set unit_of [$inst getName] $group
    lappend queue $inst
  }
}
foreach inst $bank_insts {
  set sink_name "sink_[lsearch -exact $bank_insts $inst]"
  dict set unit_of [$inst getName] [$block findGroup $sink_name]
  lappend queue $inst
}

# The gates that the reset synchronizers drive (the test bypass at the root
# of each reset tree) stay in the clock and reset region. The walk back from
# the registers would give each to the first unit whose reset pins it
# reaches, which put the root of the core reset under engine 0.
set clock_reset [$block findGroup clock_reset]
foreach inst [$clock_reset getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $unit_of [$cell getName]]} {
      continue
    }
    dict set unit_of [$cell getName] $clock_reset
    $clock_reset addInst $cell
    lappend queue $cell
  }
}

# The peak list's read (the 64-way pointer mux and the decoder of refine's
# rank) joins the sorter, beside the pointer registers, which stand along
# the sorter's entries. The walk would give it to refine, whose registers
# take the pointer, and the 512 pointer wires then met in one column at the
# sorter's east end (T11: 131 tracks of global-route overflow there). The
# gates in front of refine's registers stay with refine, and so does any
# decoder gate that also drives refine's own logic.
proc fanout_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend cells [$load getInst]
      }
    }
  }
  return $cells
}

proc fanin_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [$driver getInst]
    }
  }
  return $cells
}

proc is_gate {inst} {
  expr {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]}
}

set sorter [$block findGroup sorter]
set list_regs {}
foreach inst [$sorter getInsts] {
  if {[[$inst getMaster] isSequential] && [string match {u_peak_list.pointers*} [string map {\\ {}} [$inst getName]]]} {
    lappend list_regs $inst
  }
}

# Gates that the pointers reach, and the registers of other units at the end
set forward [dict create]
set readers [dict create]
set pending $list_regs
for {set i 0} {$i < [llength $pending]} {incr i} {
  foreach cell [fanout_cells [lindex $pending $i]] {
    if {[is_gate $cell]} {
      if {![dict exists $forward [$cell getName]]} {
        dict set forward [$cell getName] $cell
        lappend pending $cell
      }
    } elseif {[[$cell getMaster] isSequential] && [$cell getGroup] ne $sorter} {
      dict set readers [$cell getName] $cell
    }
  }
}

# Mux: back from the readers through those gates, less the gates in front
# of the readers. Decoder: back from the mux to the registers.
set front [dict create]
set read  [dict create]
dict for {name reader} $readers {
  foreach cell [fanin_cells $reader] {
    if {[dict exists $forward [$cell getName]]} {
      dict set front [$cell getName] $cell
    }
  }
}
set pending [dict values $front]
for {set i 0} {$i < [llength $pending]} {incr i} {
  foreach cell [fanin_cells [lindex $pending $i]] {
    set name [$cell getName]
    if {[is_gate $cell] && ![dict exists $front $name] && ![dict exists $read $name] && ![dict exists $unit_of $name]} {
      dict set read $name $cell
      lappend pending $cell
    }
  }
}

# Gates with a load outside the read leave it, until none is left.
for {set dropped 1} {$dropped > 0} {} {
  set dropped 0
  dict for {name cell} $read {
    foreach load [fanout_cells $cell] {
      if {![dict exists $read [$load getName]] && ![dict exists $front [$load getName]]} {
        dict unset read $name
        incr dropped
        break
      }
    }
  }
}
dict for {name cell} $read {
  dict set unit_of $name $sorter
  $sorter addInst $cell
  lappend queue $cell
}
puts "peak list read: [dict size $read] gates to the sorter, [dict size $readers] registers read it"

# Gates in front of an engine's pins join the pixel band below it or the
# sink above it, before any other unit can claim them.
set band 0
foreach inst $engine_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 33} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || [dict exists $unit_of [$cell getName]]} {
      continue
    }
    if {[string match {pix_*} [[$iterm getMTerm] getName]]} {
      set group [$block findGroup pixel_band_$band]
    } else {
      set group [$block findGroup sink_$band]
    }
    dict set unit_of [$cell getName] $group
    $group addInst $cell
    lappend queue $cell
  }
  incr band
}

set joined 0
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst  [lindex $queue $i]
  set group [dict get $unit_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 33} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $unit_of [$cell getName]]} {
      continue
    }
    dict set unit_of [$cell getName] $group
    $group addInst $cell
    lappend queue $cell
    incr joined
  }
}

set free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $unit_of [$inst getName]]} {
    incr free
  }
}
puts "gates joined to units: $joined, cells of no unit: $free"
foreach group [$block getGroups] {
  puts "  [$group getName]: [llength [$group getInsts]] cells"
}
