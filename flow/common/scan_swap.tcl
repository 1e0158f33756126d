# ============================================================================
# scan_swap.tcl : flip-flops replaced by their scan twins
# ============================================================================
# Runs after the floorplan and before the power grid, because swapping cells
# once the grid is built has crashed on this kit. Each flop is rebuilt under
# its own name with the twin's master, so SCE goes to the scan_en port and SCD
# to one tie-low net until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable and the temporary scan input
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# The placer leaves out nets that are not of type SIGNAL or CLOCK, so the
# tie-low net of all scan inputs is typed SCAN and pulls no flop together.
# Once connected it is also kept from repair, which would otherwise buffer it
# during timing-driven placement.
set scan_low [odb::dbNet_create $block scan_in_low]
$scan_low setSigType SCAN
set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_in_low_tie]
[$tie_low findITerm L_LO] connect $scan_low

# ----------------------------------------------------------------------------
# Flops and their twins
# ----------------------------------------------------------------------------
# The twin of sg13g2_dfX is sg13g2_sdfX, taken only if it has every pin of
# the flop and the scan pins SCD and SCE.
set flops       {}
set swapped     [dict create]
set no_twin     [dict create]
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    lappend clock_gates $inst
    continue
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    continue
  }
  set twin [$db findMaster [regsub {^(sg13g2_)(df)} [$master getName] {\1s\2}]]
  set fits [expr {$twin ne "NULL" && $twin ne $master
                  && [$twin findMTerm SCD] ne "NULL" && [$twin findMTerm SCE] ne "NULL"}]
  if {$fits} {
    foreach mterm [$master getMTerms] {
      if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    dict lappend no_twin [$master getName] [$inst getName]
    continue
  }
  lappend flops [list $inst $twin]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set added 0
foreach entry $flops {
  lassign $entry inst twin
  set name   [$inst getName]
  set master [$inst getMaster]
  set pins   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status     [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient     [$inst getOrient]
  set keep       [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_low
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  $scan_flop setDoNotTouch $keep

  dict incr swapped "[$master getName] -> [$twin getName]"
  incr added [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
}

$scan_low setDoNotTouch 1

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates that synthesis inferred come with their test enable tied low, and
# take scan_en, so that their registers shift.
set gates_joined 0
foreach gate $clock_gates {
  set net [[$gate findITerm SCE] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set tie [$net getFirstOutput]
  if {[[$tie getMTerm] getName] ne "L_LO"} {
    continue
  }
  [$gate findITerm SCE] disconnect
  [$gate findITerm SCE] connect $scan_enable
  incr gates_joined
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}

# A gate's test enable must come from scan_en, through buffers at most.
set gates_off_enable {}
foreach gate $clock_gates {
  set net [[$gate findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set net NULL
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set net NULL
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net eq "NULL"} {
    lappend gates_off_enable [$gate getName]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
dict for {pair count} $swapped {
  puts [format "scan swap: %-40s %6d" $pair $count]
}
puts [format "scan swap: %d flops swapped, %.0f um2 added" [llength $flops] [expr {double($added) / $dbu / $dbu}]]
dict for {master names} $no_twin {
  puts [format "scan swap: no scan twin for %s (%d): %s" $master [llength $names] [lrange $names 0 4]]
}
if {[dict size $no_twin] == 0} {
  puts "scan swap: every flop has a scan twin"
}
puts "scan swap: [llength $clock_gates] clock gates, $gates_joined joined to scan_en, [llength $gates_off_enable] with a test enable off scan_en"
if {[llength $gates_off_enable] > 0} {
  error "scan swap: clock gates without scan_en on their test enable: $gates_off_enable"
}
