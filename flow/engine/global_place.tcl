# ============================================================================
# global_place.tcl : steps after global placement
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/capture.tcl
source $hooks/../common/scan_stitch.tcl
source $hooks/spares.tcl
source $hooks/scan_enable_tree.tcl
