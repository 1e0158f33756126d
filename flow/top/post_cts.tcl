# ============================================================================
# post_cts.tcl : top steps after the clock tree
# ============================================================================

# Long wires across the top need buffers that can grow, which resizing
# within one footprint does not allow.
set ::env(MATCH_CELL_FOOTPRINT) 0

# Settings of the layout tool itself, kept in the database for the later
# repairs, come from the tools' own folder.
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) ne ""} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

set hooks [file dirname [info script]]
source $hooks/../common/post_cts.tcl
