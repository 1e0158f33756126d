# ============================================================================
# back.mk : clock tree and routing settings of the band engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves of the tree.
export CTS_CLUSTER_SIZE      = 8
export PRE_CTS_TCL           = $(ENGINE_ROOT)/flow/common/cts_macros.tcl
export POST_CTS_TCL          = $(ENGINE_ROOT)/flow/common/post_cts.tcl
export MACRO_CLOCK_BUFFER    = sg13g2_buf_16
export MACRO_CLOCK_LEAF      = sg13g2_buf_8
export MACRO_CLOCK_MASTERS   = ^RM_IHPSG13_
export PORT_BUFFER           = sg13g2_buf_4
export HELD_PORTS            = test_mode
export LEVEL_SDC             = $(ENGINE_ROOT)/constraints/bse_engine.sdc

# The flow's own repair after the tree would run before the port budgets
# know the tree, so post_cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN    = 0.05

# Design repair aims a fifth inside the slew and load limits, because the
# layout tool's wire estimates and extraction read a little lighter than
# sign-off's.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
# Hold repair keeps 15 ps above the constraints' own 50 ps of uncertainty:
# what the kit update's capacitance took from a hold slack on E7 and T14
# (13 ps at worst), while sign-off's extraction equals the repair's
# (runs/hold_shift.txt).
export HOLD_SLACK_MARGIN     = 0.015
export HOLD_BARRED           = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# Fill cells only: the kit's decap cells break rule M1.b.
# The layers and their adjustments are set again before global routing,
# since the floorplan stage stores those of its own time.
export PRE_GLOBAL_ROUTE_TCL  = $(ENGINE_FLOW)/pre_route.tcl

export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS   = 1

# Repair on extracted wires after detailed routing, with the kit's rules.
export POST_DETAIL_ROUTE_TCL = $(ENGINE_ROOT)/flow/common/route_repair.tcl
export ROUTE_REPAIR_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ROUTE_EXTRACTOR       = openroad
export ROUTE_EXTRACT_TCL     = $(ENGINE_ROOT)/flow/common/extract.tcl
export ROUTE_REPAIR_LEFS     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The routing stage clears the flow's own margins, so they come again under
# names of their own.
export ROUTE_SETUP_MARGIN    = 0.1
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ROUTE_SLEW_MARGIN     = 30
export ROUTE_CAP_MARGIN      = $(CAP_MARGIN)
# The repair reads the capacitance as sign-off scales it at each corner,
# under the constraints' own derates, so that its slack is sign-off's.
export ROUTE_CAP_SCALES      = slow 1.12 fast 0.88
export ROUTE_REPAIR_ROUNDS   = 3
export ROUTE_MAX_TRANSITION  = 0.6
