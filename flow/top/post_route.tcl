# ============================================================================
# post_route.tcl : the top's steps after detailed routing
# ============================================================================
# The repair on extracted wires, as at the engine, then the spacing of
# signal wires to the wide TopMetal2 straps.

source $::env(ROUTE_REPAIR_TCL)
source $::env(WIDE_SPACING_TCL)
