# ============================================================================
# config.mk : flow settings of the band engine partition
# ============================================================================

ENGINE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ENGINE_ROOT := $(abspath $(ENGINE_FLOW)/../..)
SRAM_NAME   := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM              = ihp-sg13g2
export DESIGN_NAME           = bse_engine
export DESIGN_NICKNAME       = bse_engine
export SDC_FILE              = $(ENGINE_ROOT)/constraints/bse_engine.sdc
export VERILOG_FILES         = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS       = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS       = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS        = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds

# The pin script stands in the footprint hook, which would otherwise load the
# platform's pad views as well.
export LOAD_ADDITIONAL_FILES = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1,814 sites by 378 rows of 3.78 um inside a die of 880.32 x 1,436.40 um.
export DIE_AREA              = 0 0 880.32 1436.40
export CORE_AREA             = 4.80 3.78 875.52 1432.62
export MAKE_TRACKS           = $(ENGINE_FLOW)/tracks.tcl
export FASTROUTE_TCL         = $(ENGINE_FLOW)/fastroute.tcl
export FOOTPRINT_TCL         = $(ENGINE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(ENGINE_FLOW)/floorplan.tcl
export PDN_TCL               = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(ENGINE_FLOW)/pdn_metal5.tcl
export TAPCELL_TCL           = $(ENGINE_FLOW)/rows.tcl

# Scan flops go in before the power grid, since swapping cells on a built
# grid has crashed on this kit.
export POST_FLOORPLAN_TCL    = $(ENGINE_ROOT)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.70

# Timing-driven placement weights nets only. Its own buffering and sizing,
# kept by default, added 20,107 um2 (5.5%) on E7 that the repairs after
# placement did not need.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/global_place.tcl
export SCAN_CHAINS           = clk {0 1 2 3}
export SCAN_LOCKUP           = none

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Their settings stand apart, so that a change to them reruns only the
# stages from the clock tree on.
include $(ENGINE_FLOW)/back.mk
