# ============================================================================
# post_cts.tcl : top steps after the clock tree
# ============================================================================

# Long wires across the top need buffers that can grow, which resizing
# within one footprint does not allow.
set ::env(MATCH_CELL_FOOTPRINT) 0

set hooks [file dirname [info script]]
source $hooks/../common/post_cts.tcl
