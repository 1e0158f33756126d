# ============================================================================
# cts_macros.tcl : fences off and SRAM clock pins off the tree
# ============================================================================
# The SRAMs are clocked from a point near the root, about 0.4 ns ahead of
# the registers around them, for their input hold and their read path. Their
# pins leave the clock net before the tree is built and return in
# post_cts.tcl, behind buffers of their own. Hardened blocks stay on the
# tree.

set block [ord::get_db_block]

# Unit and pin fences have served placement. Tree and hold buffers join no
# fence, and legalization would push them out of every fence that they land
# in, away from their pins, so the fences go before the tree is built.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![regexp $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] == 0} {
  error "no SRAM clock pin found"
}
