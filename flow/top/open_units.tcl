# ============================================================================
# open_units.tcl : unit regions off and buffers out before the repair
# ============================================================================
# The placer and the repair keep every cell of no unit out of the unit
# regions, so a repair buffer can only stand in the gaps between them. The
# reset and other nets that span several units so became chains of up to a
# hundred buffers through the gaps. The regions are therefore kept aside
# during the repair and put back before legalization (close_units.tcl), and
# the buffers of placement are removed, so that the repair builds every tree
# anew, and so are the inverter pairs that the timing repair of the
# floorplan left, which would otherwise hold a tree to their old places.
# Placement has no clock tree yet, so removing every buffer is safe here and
# nowhere later.

set block [ord::get_db_block]

set ::unit_regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach bound [$region getBoundaries] {
    lappend boxes [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
  }
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
  }
  lappend ::unit_regions [list [$region getName] [$region getRegionType] $boxes $members]
}
if {[llength $::unit_regions] == 0} {
  error "open units: the database has no unit regions"
}

foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "open units: [llength $::unit_regions] regions kept aside"

# ----------------------------------------------------------------------------
# Inverter pairs and buffers
# ----------------------------------------------------------------------------
# An inverter whose output drives only other inverters, none of them on a
# port or kept, goes together with them: their loads move to its input net.
proc is_inverter {inst} {
  expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

set inverters {}
foreach inst [$block getInsts] {
  if {[is_inverter $inst]} {
    lappend inverters [$inst getName]
  }
}

set pairs 0
foreach name $inverters {
  set first [$block findInst $name]
  if {$first eq "NULL"} {
    continue
  }
  set input  [[$first findITerm A] getNet]
  set middle [[$first findITerm Y] getNet]
  if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]] > 0} {
    continue
  }
  set seconds {}
  set fits 1
  foreach iterm [$middle getITerms] {
    set cell [$iterm getInst]
    if {$cell eq $first} {
      continue
    }
    if {![is_inverter $cell]} {
      set fits 0
      break
    }
    set output [[$cell findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      set fits 0
      break
    }
    lappend seconds $cell
  }
  if {!$fits || [llength $seconds] == 0} {
    continue
  }
  foreach second $seconds {
    set output [[$second findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $second} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $second
    odb::dbNet_destroy $output
    incr pairs
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
}
puts "open units: $pairs inverter pairs removed"

remove_buffers
