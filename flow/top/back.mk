# ============================================================================
# back.mk : clock tree and routing settings of the strain engine top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves of the tree. The banks'
# clock pins leave the tree and are driven from near the root, as in the
# engine.
export CTS_CLUSTER_SIZE      = 8
export PRE_CTS_TCL           = $(TOP_ROOT)/flow/common/cts_macros.tcl
export POST_CTS_TCL          = $(TOP_FLOW)/post_cts.tcl
export MACRO_CLOCK_BUFFER    = sg13g2_buf_16
export MACRO_CLOCK_LEAF      = sg13g2_buf_8
export MACRO_CLOCK_MASTERS   = ^RM_IHPSG13_
export PORT_BUFFER           = sg13g2_buf_4
export HELD_PORTS            = test_mode
export LEVEL_SDC             = $(TOP_ROOT)/constraints/bse_top.sdc
export LAYOUT_SETTINGS_TCL   = $(TOP_ROOT)/tools/layout_settings.tcl

# The flow's own repair after the tree would run before the port budgets
# know the tree, so post_cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1

# The late kit update's capacitance and its cell swaps took 0.21 ns from the
# fit's accumulator path on T15 (+0.083 ns before the ECO, -0.131 ns after),
# more than the ECO's sizing could give back. The repairs after the tree and
# after routing keep that much setup in hand on the nominal kit.
export SETUP_SLACK_MARGIN    = 0.35
# Hold repair keeps 15 ps above the constraints' own 50 ps of uncertainty:
# what the kit update's capacitance took from a hold slack on E7 and T14
# (13 ps at worst), while sign-off's extraction equals the repair's
# (runs/hold_shift.txt).
export HOLD_SLACK_MARGIN     = 0.015
export HOLD_BARRED           = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1

# Design repair aims a fifth inside the slew and load limits, because the
# layout tool's wire estimates read a little lighter than sign-off's.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal2

# The layers and their adjustments are set again before global routing,
# since the floorplan stage stores those of its own time. Buffers at the
# engines' outputs and antenna diodes at their pins go in there too.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_route.tcl
export ANTENNA_CELL          = sg13g2_antennanp
export ENGINE_OUTPUT_BUFFER  = sg13g2_buf_4

# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS   = 1

# Repair on extracted wires after detailed routing, with the kit's rules.
# The routing stage clears the flow's own margins, so they come again under
# names of their own.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl
export ROUTE_REPAIR_TCL      = $(TOP_ROOT)/flow/common/route_repair.tcl
export ROUTE_REPAIR_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ROUTE_EXTRACTOR       = openroad
export ROUTE_EXTRACT_TCL     = $(TOP_ROOT)/flow/common/extract.tcl
export ROUTE_REPAIR_LEFS     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
# The routed top meets setup with the derates below but leaves edges a
# little over the limit; a repair aimed a third inside the limit, with a hold
# margin of 0.15 ns, changed 1,574 cells and 4,876 nets in its first round
# (1,010 of them hold buffers), and the rerouted layout then missed setup by
# 0.23 to 0.34 ns. The repair aims at the slew and load limits themselves,
# so that it touches few nets, and its setup margin covers the kit update as
# the one after the tree does.
export ROUTE_SETUP_MARGIN    = 0.25
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ROUTE_SLEW_MARGIN     = 0
export ROUTE_CAP_MARGIN      = $(CAP_MARGIN)
# The repair reads the capacitance as sign-off scales it at each corner,
# under the constraints' own derates, so that its slack is sign-off's.
export ROUTE_CAP_SCALES      = slow 1.12 fast 0.88
export ROUTE_REPAIR_ROUNDS   = 3
export ROUTE_MAX_TRANSITION  = 0.6

# Signal wires at least 5.0 um from TopMetal2 straps wider than 2.5 um where
# they run side by side for more than 50 um (the kit's rule TM2.bR, which
# the technology LEF leaves out). The grid stage blocks the sides of each
# strap (wide_straps.tcl).
export WIDE_LAYER            = TopMetal2
export WIDE_WIDTH            = 2.5
export WIDE_SPACE            = 5.0
export WIDE_RUN              = 50
