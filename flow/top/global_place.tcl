# ============================================================================
# global_place.tcl : steps after global placement of the top
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/../common/scan_stitch.tcl
source $hooks/spares.tcl

# Port buffers and the cells that the stitch adds are joined to the unit of
# their neighbours as well.
set ::join_by_neighbours 1
source $hooks/join_units.tcl
