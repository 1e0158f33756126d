# ============================================================================
# sram_ties.tcl : shared tie cells on the SRAMs' constant pins
# ============================================================================

# The flow gives every constant pin of a macro a tie cell of its own, 1,524
# of them on the six SRAMs. Pins that lie next to each other along the edge
# share one tie, up to the library's fanout limit of 8, and the shared ties
# are kept from later repairs.
set block      [ord::get_db_block]
set group_size 8
set kept       0
set removed    0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  foreach tie_pin {L_HI L_LO} {
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne $tie_pin} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm $driver]
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # Pins next to each other go to different ties, two ties taking turns
    # along each run of 16, because the router joins neighbours on one net
    # with a Metal2 jog along the pin edge, and the macro's pin shapes then
    # leave notches below the Metal2 space (M2.b).
    set groups {}
    for {set first 0} {$first < [llength $loads]} {incr first [expr {2 * $group_size}]} {
      set run [lrange $loads $first [expr {$first + 2 * $group_size - 1}]]
      lappend groups [lmap {even odd} $run {set even}]
      set odds [lsearch -all -inline -not -exact [lmap {even odd} $run {set odd}] {}]
      if {[llength $odds] > 0} {
        lappend groups $odds
      }
    }

    foreach group $groups {
      set keeper [lindex $group [expr {[llength $group] / 2}] 3]
      set net [$keeper getNet]
      foreach load $group {
        lassign $load x y iterm driver
        if {$driver eq $keeper} {
          continue
        }
        set old_net  [$iterm getNet]
        set old_tie  [$driver getInst]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      # Design repair would give each pin its own tie again.
      [$keeper getInst] setDoNotTouch 1
      $net setDoNotTouch 1
      incr kept
    }
  }
}
puts "SRAM ties: $kept kept, $removed removed"
