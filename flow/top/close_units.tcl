# ============================================================================
# close_units.tcl : unit regions back after the repair
# ============================================================================
# The regions that open_units.tcl kept aside are made again, if they are
# still off, with the members that the repair left. New cells then join the
# unit whose region they stand in (join_units.tcl).

set block [ord::get_db_block]

set gone 0
set back [expr {[llength [$block getRegions]] == 0 ? $::unit_regions : {}}]
foreach entry $back {
  lassign $entry name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      incr gone
    } else {
      $group addInst $inst
    }
  }
}
if {[llength $back] > 0} {
  puts "close units: [llength $back] regions back, $gone members removed by the repair"
}

source [file join [file dirname [info script]] join_units.tcl]
