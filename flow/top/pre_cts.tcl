# ============================================================================
# pre_cts.tcl : top steps before the clock tree
# ============================================================================
# The unit regions have served placement. Clock, hold and repair buffers
# join no region, and legalization would push a tree buffer out of every
# region that it lands in, so the regions are taken off for good before the
# tree is built.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set hooks [file dirname [info script]]
source $hooks/../common/cts_macros.tcl
