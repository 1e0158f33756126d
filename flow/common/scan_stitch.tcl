# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# Runs after the first global placement. SCAN_CHAINS gives the chain ports of
# each clock domain, named by the clock port that reaches the flops, for
# example "clk {0 1 2 3}". SCAN_LOCKUP is "branch" to put a lockup latch
# where a chain moves from one clock gate branch to another, or "none".

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc scan_is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0 && [$box xMin] == 0 && [$box yMin] == 0} {
    error "scan stitch: port $name is not placed"
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Index along a Hilbert curve of 2^order cells a side, so that flops close on
# the curve are close on the die.
proc scan_curve_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up    [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Nearest-neighbour walk over units {name entry_x entry_y exit_x exit_y}. A
# unit far from the target costs a little less, so that the walk sweeps the
# far side first and ends near the target.
proc scan_walk {units start target pull} {
  lassign $start x y
  lassign $target target_x target_y
  set order {}
  while {[llength $units] > 0} {
    set best      -1
    set best_cost Inf
    set index     0
    foreach unit $units {
      lassign $unit members entry_x entry_y
      set cost [expr {abs($entry_x - $x) + abs($entry_y - $y)
                      - $pull * (abs($entry_x - $target_x) + abs($entry_y - $target_y))}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit members entry_x entry_y x y
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------
# A flop's domain is the clock port reached from its clock pin through
# buffers, inverters and clock gates. Its branch is the gate nearest the root,
# or the root itself. Chains hold rising-edge flops only, so a clock that
# arrives inverted stops the stitch.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set net    [[$inst findITerm CLK] getNet]
  set branch   root
  set domain   ""
  set inverted 0
  while {$domain eq ""} {
    if {$net eq "NULL"} {
      error "scan stitch: clock of [$inst getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    if {$domain ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
      set branch [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[set input [scan_single_input $cell]] ne "NULL"} {
      if {[string match *_inv_* [[$cell getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [$input getNet]
    } else {
      error "scan stitch: clock of [$inst getName] passes [$cell getName], which is no buffer or gate"
    }
  }
  if {$inverted} {
    error "scan stitch: [$inst getName] is clocked on the falling edge of $domain"
  }
  lappend flops [list $inst $domain $branch]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The first stage of a synchronizer is followed in its chain by its own
# second stage, whose scan input then joins the net that already feeds its
# data input. The first stage's output so reaches only the second stage, and
# no chain ends on a first stage.
set second_of [dict create]
set is_second [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  if {![string match {*.first_stage$*} [$inst getName]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set loads {}
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[[[lindex $loads 0] getInst] getMaster] findMTerm D]} {
    error "scan stitch: first stage [$inst getName] does not feed exactly one data input"
  }
  set second [[lindex $loads 0] getInst]
  dict set second_of $inst $second
  dict set is_second $second 1
}

# ----------------------------------------------------------------------------
# Units by domain and branch
# ----------------------------------------------------------------------------
# A unit is one flop, or the two stages of a synchronizer, placed on the
# chain together.
set dbu   [$block getDbUnitsPerMicron]
set order 7
set pitch_x [expr {max(1, [$core dx] >> $order)}]
set pitch_y [expr {max(1, [$core dy] >> $order)}]
set limit  [expr {(1 << $order) - 1}]

set domains [dict create]
foreach entry $flops {
  lassign $entry inst domain branch
  if {[dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [scan_centre [lindex $members 0]] entry_x entry_y
  lassign [scan_centre [lindex $members end]] exit_x exit_y
  set grid_x [expr {min($limit, max(0, ($entry_x - [$core xMin]) / $pitch_x))}]
  set grid_y [expr {min($limit, max(0, ($entry_y - [$core yMin]) / $pitch_y))}]
  set key [scan_curve_index $grid_x $grid_y $order]
  dict lappend domains $domain [list $members $branch $key $entry_x $entry_y $exit_x $exit_y]
}

set chain_ports $::env(SCAN_CHAINS)
set lockup      [expr {[info exists ::env(SCAN_LOCKUP)] ? $::env(SCAN_LOCKUP) : "none"}]
if {$lockup ni {none branch}} {
  error "scan stitch: SCAN_LOCKUP must be none or branch, not $lockup"
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_ports $domain]} {
    error "scan stitch: no chains given for clock domain $domain"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The units of a domain are laid out branch after branch, each branch along
# the curve and the branches in the order of their centres on it, and cut
# into runs of equal flop count. A branch so stays in one chain where the
# balance allows.
set chains {}
dict for {domain indices} $chain_ports {
  if {![dict exists $domains $domain]} {
    error "scan stitch: no scan flops in clock domain $domain"
  }
  set units [dict get $domains $domain]

  set centres [dict create]
  foreach unit $units {
    lassign $unit members branch key
    dict lappend centres $branch $key
  }
  set branch_rank [dict create]
  set rank 0
  foreach pair [lsort -real -index 1 [lmap {branch keys} $centres {
    list $branch [expr {[tcl::mathop::+ {*}$keys] / double([llength $keys])}]
  }]] {
    dict set branch_rank [lindex $pair 0] [incr rank]
  }
  set units [lsort -integer -index 0 [lmap unit $units {
    list [expr {([dict get $branch_rank [lindex $unit 1]] << 32) + [lindex $unit 2]}] $unit
  }]]
  set units [lmap pair $units {lindex $pair 1}]

  # A cut moves to a branch boundary within 4% of a chain's length, which
  # keeps the chains within 10% of each other.
  set total      0
  set boundaries {}
  set previous   ""
  foreach unit $units {
    if {[lindex $unit 1] ne $previous} {
      lappend boundaries $total
      set previous [lindex $unit 1]
    }
    incr total [llength [lindex $unit 0]]
  }
  set count [llength $indices]
  set share [expr {double($total) / $count}]
  set cuts  {}
  for {set chain 1} {$chain < $count} {incr chain} {
    set cut [expr {round($chain * $share)}]
    foreach boundary $boundaries {
      if {abs($boundary - $chain * $share) <= 0.04 * $share && abs($boundary - $chain * $share) < abs($cut - $chain * $share)} {
        set cut $boundary
      }
    }
    lappend cuts $cut
  }

  set run   {}
  set taken 0
  set chain 0
  foreach unit $units {
    if {$chain < $count - 1 && $taken >= [lindex $cuts $chain]} {
      lappend chains [list $domain [lindex $indices $chain] $run]
      set run {}
      incr chain
    }
    lappend run $unit
    incr taken [llength [lindex $unit 0]]
  }
  lappend chains [list $domain [lindex $indices $chain] $run]
  set spans [dict create]
  foreach entry [lrange $chains end-[expr {$count - 1}] end] {
    foreach unit [lindex $entry 2] {
      dict incr spans "[lindex $unit 1] [lindex $entry 1]" [llength [lindex $unit 0]]
    }
  }
  dict for {key flops} $spans {
    puts [format "scan stitch: %-10s branch %-32s chain %3d %6d flops" $domain {*}$key $flops]
  }
  if {$chain != $count - 1} {
    error "scan stitch: domain $domain has too few flops for $count chains"
  }
}

# ----------------------------------------------------------------------------
# Order and connections
# ----------------------------------------------------------------------------
# The tie-low net of the swap has been kept from repair until now.
set scan_low [$block findNet scan_in_low]
if {$scan_low ne "NULL"} {
  $scan_low setDoNotTouch 0
}

# Each branch of a run is walked from where the last one ended, toward the
# next branch, and the last toward the chain's scan_out pin.
set pull       0.5
set tie_high   [$db findMaster sg13g2_tiehi]
set latch      [$db findMaster sg13g2_dllrq_1]
set out_buffer [$db findMaster sg13g2_buf_1]
set report     {}
set latches    0
set total_wire 0
foreach entry $chains {
  lassign $entry domain index run
  set start  [scan_port_centre $block scan_in\[$index\]]
  set finish [scan_port_centre $block scan_out\[$index\]]

  set segments [dict create]
  foreach unit $run {
    lassign $unit members branch key entry_x entry_y exit_x exit_y
    dict lappend segments $branch [list $members $entry_x $entry_y $exit_x $exit_y]
  }
  # Branches go in the order that makes the shortest path from scan_in
  # through their centres to scan_out. A chain of more than six branches
  # keeps their order along the curve, since the search grows factorially.
  set centres [dict create]
  dict for {branch units} $segments {
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    dict set centres $branch [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set branches  [dict keys $segments]
  set best_path Inf
  set candidates [expr {[llength $branches] <= 6 ? [scan_permutations $branches] : [list $branches]}]
  foreach candidate $candidates {
    set path 0
    set here $start
    foreach branch [concat $candidate [list ""]] {
      set there [expr {$branch eq "" ? $finish : [dict get $centres $branch]}]
      set path [expr {$path + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      set here $there
    }
    if {$path < $best_path} {
      set best_path $path
      set branches $candidate
    }
  }

  set ordered  {}
  set position $start
  foreach branch $branches next [lrange $branches 1 end] {
    set target [expr {$next eq "" ? $finish : [dict get $centres $next]}]
    set walked [scan_walk [dict get $segments $branch] $position $target $pull]
    foreach unit $walked {
      lappend ordered [list $branch {*}[lindex $unit 0]]
    }
    set position [lrange [lindex $walked end] 3 4]
  }

  set previous   [scan_port_net $block scan_in\[$index\]]
  set last_clock NULL
  set last_place $start
  set last_branch [lindex $ordered 0 0]
  set flop_count 0
  set wire 0
  set longest 0
  foreach item $ordered {
    set branch [lindex $item 0]
    foreach inst [lrange $item 1 end] {
      lassign [scan_centre $inst] x y
      if {$branch ne $last_branch && $lockup eq "branch"} {
        set name scan_lockup_${index}_$latches
        set cell [odb::dbInst_create $block $latch $name]
        set tie  [odb::dbInst_create $block $tie_high ${name}_tie]
        set high [odb::dbNet_create $block ${name}_high]
        set out  [odb::dbNet_create $block ${name}_q]
        [$tie findITerm L_HI] connect $high
        [$cell findITerm RESET_B] connect $high
        [$cell findITerm GATE_N] connect $last_clock
        [$cell findITerm D] connect $previous
        [$cell findITerm Q] connect $out
        foreach placed [list $cell $tie] {
          $placed setLocation {*}[$last_inst getLocation]
          $placed setPlacementStatus PLACED
        }
        set previous $out
        incr latches
      }
      set last_branch $branch
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set hop [expr {abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
      incr wire $hop
      if {$flop_count > 0} {
        set longest [expr {max($longest, $hop)}]
      }
      set last_place [list $x $y]

      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
      set last_clock [[$inst findITerm CLK] getNet]
      set last_inst $inst
      incr flop_count
    }
  }

  # The port's tie cell gives way to a buffer from the chain, and a port
  # buffer behind a tie is fed by the chain instead.
  set out_net [scan_port_net $block scan_out\[$index\]]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL" && [scan_single_input [$driver getInst]] ne "NULL"} {
    set input [scan_single_input [$driver getInst]]
    set old   [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0
        && [scan_is_tie [[lindex [$old getITerms] 0] getInst]]} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  } elseif {$driver eq "NULL" || [scan_is_tie [$driver getInst]]} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    set cell [odb::dbInst_create $block $out_buffer scan_out_buffer_$index]
    [$cell findITerm X] connect $out_net
    [$cell findITerm A] connect $previous
    $cell setLocation {*}[$last_inst getLocation]
    $cell setPlacementStatus PLACED
  } else {
    error "scan stitch: scan_out\[$index\] is driven by logic ([[$driver getInst] getName])"
  }
  set last_hop [expr {abs([lindex $finish 0] - [lindex $last_place 0]) + abs([lindex $finish 1] - [lindex $last_place 1])}]
  incr wire $last_hop
  incr total_wire $wire

  lappend report [list $domain $index $flop_count [llength $branches] $wire $longest $last_hop]
}

# ----------------------------------------------------------------------------
# Temporary scan input
# ----------------------------------------------------------------------------
# Everything left on the tie-low net of the swap, buffers that repair put in
# it included, goes. A scan input still on it was missed by the stitch.
if {$scan_low ne "NULL"} {
  set nets  [list $scan_low]
  set cells {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend cells $cell
      } elseif {[scan_single_input $cell] ne "NULL" && [llength [$cell getITerms]] > 0} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        error "scan stitch: [$cell getName]/[[$iterm getMTerm] getName] is still tied low"
      }
    }
  }
  set cells [lsort -unique $cells]
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  puts "scan stitch: [llength $cells] cells and [llength $nets] nets of the tie-low scan input removed"
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "scan stitch: %-10s %5s %6s %8s %10s %12s %12s" domain chain flops branches "wire (um)" "longest hop" "to out (um)"]
set sizes [dict create]
foreach row $report {
  lassign $row domain index count branches wire longest last_hop
  puts [format "scan stitch: %-10s %5d %6d %8d %10.0f %12.0f %12.0f" $domain $index $count $branches \
          [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] [expr {double($last_hop) / $dbu}]]
  dict lappend sizes $domain $count
}
dict for {domain counts} $sizes {
  set low  [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set spread [expr {100.0 * ($high - $low) / $high}]
  puts [format "scan stitch: %s chains of %d to %d flops, %.1f%% apart" $domain $low $high $spread]
  if {$spread > 10.0} {
    error "scan stitch: $domain chains differ by more than 10%"
  }
}
puts "scan stitch: [dict size $second_of] synchronizers, each first stage followed by its own second stage"
puts "scan stitch: $latches lockup latches (SCAN_LOCKUP $lockup), [format %.0f [expr {double($total_wire) / $dbu}]] um of chain in all"
