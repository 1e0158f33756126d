# ============================================================================
# pre_route.tcl : routing layers and repair cells before global routing
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/fastroute.tcl

# Hold repair in this stage uses buffers of drive 2 and more, as after the
# tree, never delay cells.
set_dont_use $::env(HOLD_BARRED)
