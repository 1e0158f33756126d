# ============================================================================
# flat_timing.mk : routed top and engines timed flat
# ============================================================================

FLAT_ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/tools/tools.mk
include $(FLAT_ROOT)/tools/top.mk

FLAT_BUILD          ?= $(FLAT_ROOT)/build/flat
FLAT_SCRIPT         := $(FLAT_ROOT)/flow/flat_timing.tcl
FLAT_SDC            ?= $(FLAT_ROOT)/constraints/bse_top.sdc
FLAT_ENGINES        := g_band[0].u_engine g_band[1].u_engine g_band[2].u_engine g_band[3].u_engine

FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= slow typ fast
FLAT_SESSIONS       := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Parasitics of each corner from the hand-off views (make views), which are
# extracted by the same open extractor as sign-off's, with its capacitance
# scale of the corner. The layout tool's own SPEF reads far less resistance
# into long wires.
FLAT_VIEWS          ?= $(FLAT_ROOT)/build/views

# Netlists from the same views. The flow's final netlists leave out the
# antenna diodes, which load the nets between the levels.
FLAT_TOP_NETLIST    ?= $(FLAT_VIEWS)/top/bse_top.v
FLAT_ENGINE_NETLIST ?= $(FLAT_VIEWS)/engine/bse_engine.v
FLAT_CORNER_slow    := slow_1p08V_125C
FLAT_CORNER_typ     := typ_1p20V_25C
FLAT_CORNER_fast    := fast_1p32V_m40C
# FLAT_TOP_SPEF or FLAT_ENGINE_SPEF, when set, serves every corner.
view_top_spef        = $(FLAT_VIEWS)/top/bse_top_$(FLAT_CORNER_$(1)).spef
view_engine_spef     = $(FLAT_VIEWS)/engine/bse_engine_$(FLAT_CORNER_$(1)).spef
flat_top_spef        = $(or $(FLAT_TOP_SPEF),$(call view_top_spef,$(1)))
flat_engine_spef     = $(or $(FLAT_ENGINE_SPEF),$(call view_engine_spef,$(1)))
FLAT_VIEW_SPEFS     := $(foreach corner,$(FLAT_CORNERS),$(call view_top_spef,$(corner)) $(call view_engine_spef,$(corner)))
FLAT_SPEFS          := $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_engine_spef,$(corner)))

# ----------------------------------------------------------------------------
# Libraries of each corner
# ----------------------------------------------------------------------------
FLAT_KIT            := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM           := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# $(call flat_libs,CELL_CORNER,SRAM_CORNER)
flat_libs = $(FLAT_KIT)/sg13g2_stdcell_$(1).lib \
            $(FLAT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib \
            $(FLAT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib

FLAT_LIBS_slow      := $(call flat_libs,slow_1p08V_125C,slow_1p08V_125C)
FLAT_LIBS_typ       := $(call flat_libs,typ_1p20V_25C,typ_1p20V_25C)
FLAT_LIBS_fast      := $(call flat_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# ----------------------------------------------------------------------------
# Sessions and summary
# ----------------------------------------------------------------------------
# Every session runs on each call. A session leaves its report and its exit
# status, and the summary judges them all, so that one failed session does
# not hide the others.
.PHONY: flat-timing flat-force
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session).status)
	python3 $(FLAT_ROOT)/scripts/flat_timing_summary.py --build $(FLAT_BUILD) \
	  --sessions '$(FLAT_SESSIONS)' --inputs $(FLAT_BUILD)/inputs.sha256

flat-force:

# The summary checks that no input changed while the sessions ran.
$(FLAT_BUILD)/inputs.sha256: flat-force | $(FLAT_VIEW_SPEFS) $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST)
	@mkdir -p $(@D)
	sha256sum $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(FLAT_SPEFS) \
	  $(FLAT_SDC) $(FLAT_SCRIPT) $(sort $(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBS_$(corner)))) > $@

$(FLAT_BUILD)/%.status: $(FLAT_BUILD)/inputs.sha256
	rm -f $(FLAT_BUILD)/$*.rpt $@
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	FLAT_LIBS='$(FLAT_LIBS_$(lastword $(subst _, ,$*)))' FLAT_SDC=$(FLAT_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(lastword $(subst _, ,$*))) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(call flat_engine_spef,$(lastword $(subst _, ,$*))) \
	FLAT_ENGINES='$(FLAT_ENGINES)' \
	$(call layout_script,$(FLAT_SCRIPT),$(FLAT_BUILD)/$*.rpt) && echo 0 > $@ || echo $$? > $@
