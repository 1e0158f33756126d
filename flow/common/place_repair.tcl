# ============================================================================
# place_repair.tcl : design and setup repair after detailed placement
# ============================================================================

foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(REPAIR_FROM)
read_sdc $::env(REPAIR_SDC)
source $::env(REPAIR_RC)
set_dont_use $::env(REPAIR_DONT_USE)

proc slack_summary {title} {
  estimate_parasitics -placement
  puts "\n$title"
  report_wns -digits 3
  report_tns -digits 3
  report_design_area
}

proc level_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

# A level with unit regions puts them back, if they are off, and joins the
# new cells to their units before each legalization, since legalization
# keeps every other cell out of a region.
proc legalize {} {
  level_hook REPAIR_CLOSE_TCL
  detailed_placement
  optimize_mirroring
}

slack_summary "Placed, before repair"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# A level may prepare its placement for the repair first, for example by
# taking its unit regions off.
level_hook REPAIR_OPEN_TCL

# A level may keep resizing to cells of the same footprint, which leaves
# the placement as it was but cannot grow a weak buffer on a long wire.
set footprint [expr {[info exists ::env(REPAIR_MATCH_FOOTPRINT)] && $::env(REPAIR_MATCH_FOOTPRINT) ? "-match_cell_footprint" : ""}]

# A level may also keep setup repair to the cells of failing paths, where
# the repair would otherwise size the whole netlist for a few endpoints.
set setup_scope $footprint
if {[info exists ::env(REPAIR_FEW_CELLS)] && $::env(REPAIR_FEW_CELLS)} {
  lappend setup_scope -few_cells
}

repair_design {*}$footprint
slack_summary "After design repair"

repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$setup_scope
slack_summary "After setup repair, before legalization"

legalize
slack_summary "Legalized"

# A second setup repair takes up what legalization lost.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$setup_scope
level_hook REPAIR_TIES_TCL
legalize
slack_summary "Repaired again and legalized"

puts "\nPlacement check"
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(REPAIR_ODB)
write_def $::env(REPAIR_DEF)
