# ============================================================================
# config.mk : flow settings of the strain engine top
# ============================================================================

TOP_FLOW    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT    := $(abspath $(TOP_FLOW)/../..)
TOP_VIEWS   ?= $(TOP_ROOT)/build/top/engine_views
TOP_ENGINE_GDS ?= $(TOP_ROOT)/build/engine/final/bse_engine.gds
BANK_NAME   := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = ihp-sg13g2
export DESIGN_NAME         = bse_top
export DESIGN_NICKNAME     = bse_top
export SDC_FILE            = $(TOP_ROOT)/constraints/bse_top.sdc
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
# The engine's views are written from its own database, one corner a file.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_VIEWS)/lib/$(BANK_NAME)_slow_1p08V_125C.lib \
                             $(TOP_VIEWS)/bse_engine_slow.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_VIEWS)/lib/$(BANK_NAME)_fast_1p32V_m55C.lib \
                             $(TOP_VIEWS)/bse_engine_fast.lib
export ADDITIONAL_LEFS     = $(SRAM_VIEWS)/lef/$(BANK_NAME).lef \
                             $(TOP_VIEWS)/bse_engine.lef
export ADDITIONAL_LIBS     = $(SRAM_VIEWS)/lib/$(BANK_NAME)_typ_1p20V_25C.lib \
                             $(TOP_VIEWS)/bse_engine_typ.lib
export ADDITIONAL_GDS      = $(SRAM_VIEWS)/gds/$(BANK_NAME).gds \
                             $(TOP_ENGINE_GDS)

# The pin script stands in the footprint hook, which would also load the pad
# views of the platform.
export LOAD_ADDITIONAL_FILES = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 7,694 sites by 497 rows of core inside a die of 3,702.72 x 1,886.22 um.
# The engines stand on a pitch of 920.16 um (880.32 um and a 39.84 um
# channel) from x = 30.72 um, above a pixel strip of 20 rows. The banks take
# the top rows, and the logic band between them and the engines is 201.7 um.
export DIE_AREA            = 0 0 3702.72 1886.22
export CORE_AREA           = 4.80 3.78 3697.92 1882.44
export MAKE_TRACKS         = $(TOP_ROOT)/flow/engine/tracks.tcl
export FASTROUTE_TCL       = $(TOP_FLOW)/fastroute.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/wide_straps.tcl

# Scan flops go in before the power grid, since swapping cells on a built
# grid has crashed on this kit.
export POST_FLOORPLAN_TCL  = $(TOP_ROOT)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60

# Buffers join no unit region when they are made, so global placement adds
# none, and port and repair buffers are joined to their units before the
# steps that place them.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/join_units.tcl

# The top's own flops form four chains on the core clock and one on the ring
# clock. A chain that passes from one root gate's branch to another gets a
# lockup latch there.
export SCAN_CHAINS           = clk {16 17 18 19} ring_clk {20}
export SCAN_LOCKUP           = branch

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Their settings stand apart, so that a change to them reruns only the
# stages from the clock tree on.
include $(TOP_FLOW)/back.mk
