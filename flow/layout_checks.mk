# ============================================================================
# layout_checks.mk : checks of the routed layout of both levels
# ============================================================================

CHECKS_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/tools.mk
include $(CHECKS_ROOT)/tools/top.mk

CHECKS_BUILD      ?= $(CHECKS_ROOT)/build/layout-checks
CHECKS_SCRIPT     := $(CHECKS_ROOT)/flow/common/layout_checks.tcl
CHECKS_MODE       ?= func

CHECKS_KIT        := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_CELLS_slow := $(CHECKS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_CELLS_fast := $(CHECKS_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CHECKS_LEFS       := $(CHECKS_KIT)/lef/sg13g2_tech.lef $(CHECKS_KIT)/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The layout is the flow's final database, or a DEF read with the LEFs.
CHECKS_ENGINE_FLOW    := $(CHECKS_ROOT)/build/engine/flow
CHECKS_ENGINE_LAYOUT  ?= $(CHECKS_ENGINE_FLOW)/results/ihp-sg13g2/bse_engine/route/6_final.odb
CHECKS_ENGINE_SPEF    ?= $(CHECKS_ROOT)/build/engine/final/bse_engine.spef
CHECKS_ENGINE_SDC     ?= $(CHECKS_ROOT)/constraints/bse_engine.sdc
CHECKS_ENGINE_REPORTS ?= $(CHECKS_ENGINE_FLOW)/reports/ihp-sg13g2/bse_engine/route
CHECKS_ENGINE_DRC     ?= $(addprefix $(CHECKS_ENGINE_REPORTS)/,5_route_drc.rpt 5_route_repair_drc.rpt)
CHECKS_ENGINE_LOG     ?= $(CHECKS_ENGINE_FLOW)/logs/ihp-sg13g2/bse_engine/route/5_2_route.log
CHECKS_ENGINE_LEFS    := $(CHECKS_LEFS) $(CHECKS_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECKS_ENGINE_slow    := $(CHECKS_CELLS_slow) $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CHECKS_ENGINE_fast    := $(CHECKS_CELLS_fast) $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The engines are timed through the views that the top was routed with.
CHECKS_TOP_FLOW       := $(CHECKS_ROOT)/build/top/flow
CHECKS_TOP_VIEWS      ?= $(or $(TOP_VIEWS),$(CHECKS_ROOT)/build/top/engine_views)
CHECKS_TOP_LAYOUT     ?= $(CHECKS_TOP_FLOW)/results/ihp-sg13g2/bse_top/route/6_final.odb
CHECKS_TOP_SPEF       ?= $(CHECKS_ROOT)/build/top/final/bse_top.spef
CHECKS_TOP_SDC        ?= $(CHECKS_ROOT)/constraints/bse_top.sdc
CHECKS_TOP_REPORTS    ?= $(CHECKS_TOP_FLOW)/reports/ihp-sg13g2/bse_top/route
CHECKS_TOP_DRC        ?= $(addprefix $(CHECKS_TOP_REPORTS)/,5_route_drc.rpt 5_route_repair_drc.rpt)
CHECKS_TOP_LOG        ?= $(CHECKS_TOP_FLOW)/logs/ihp-sg13g2/bse_top/route/5_2_route.log
CHECKS_TOP_LEFS       := $(CHECKS_LEFS) $(CHECKS_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                         $(CHECKS_TOP_VIEWS)/bse_engine.lef
CHECKS_TOP_slow       := $(CHECKS_CELLS_slow) $(CHECKS_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(CHECKS_TOP_VIEWS)/bse_engine_slow.lib
CHECKS_TOP_fast       := $(CHECKS_CELLS_fast) $(CHECKS_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                         $(CHECKS_TOP_VIEWS)/bse_engine_fast.lib

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Always run, as they judge the layout of the moment. The report ends with
# one LAYOUT line for each check.
.PHONY: engine-layout-checks top-layout-checks

# $(call layout_checks,FOLDER,LEVEL)
layout_checks = @mkdir -p $(CHECKS_BUILD)/$(1) && rm -f $(CHECKS_BUILD)/$(1)/layout_checks.rpt; status=0; \
	LAYOUT_INPUT=$(CHECKS_$(2)_LAYOUT) LAYOUT_LEFS='$(CHECKS_$(2)_LEFS)' \
	LAYOUT_LIBS_SLOW='$(CHECKS_$(2)_slow)' LAYOUT_LIBS_FAST='$(CHECKS_$(2)_fast)' \
	LAYOUT_SPEF=$(CHECKS_$(2)_SPEF) LAYOUT_SDC=$(CHECKS_$(2)_SDC) LAYOUT_MODE=$(CHECKS_MODE) \
	LAYOUT_DRC_REPORTS='$(CHECKS_$(2)_DRC)' LAYOUT_ROUTE_LOG=$(CHECKS_$(2)_LOG) \
	$(call layout_script,$(CHECKS_SCRIPT),$(CHECKS_BUILD)/$(1)/layout_checks.rpt) || status=$$?; \
	grep '^LAYOUT \|^layout checks' $(CHECKS_BUILD)/$(1)/layout_checks.rpt \
	  || tail -n 20 $(CHECKS_BUILD)/$(1)/layout_checks.rpt; exit $$status

engine-layout-checks:
	$(call layout_checks,engine,ENGINE)

top-layout-checks:
	$(call layout_checks,top,TOP)

# ----------------------------------------------------------------------------
# Hold slack shift
# ----------------------------------------------------------------------------
# The routed DEFs are timed at the fast corner on the route repair's
# extraction, on sign-off's SPEF and on the kit update's rules. A sign-off
# folder must be of the same DEF, so the script compares its counts and its
# worst hold slack with sign-off's report. The defaults are sign-off's runs
# of E7 and T14 in the build folder.
HOLD_SHIFT_BUILD      ?= $(CHECKS_ROOT)/build/hold-shift
HOLD_SHIFT_REPORT     ?= $(CHECKS_ROOT)/runs/hold_shift.txt
HOLD_SHIFT_RULES      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HOLD_SHIFT_KIT        ?= $(CHECKS_ROOT)/build/kit
HOLD_SHIFT_ENGINE_DEF ?= $(CHECKS_ROOT)/build/engine/final/bse_engine.def
HOLD_SHIFT_TOP_DEF    ?= $(CHECKS_ROOT)/build/top/final/bse_top.def
HOLD_SHIFT_ENGINE_SO  ?= $(CHECKS_ROOT)/build/signoff/engine_pre
HOLD_SHIFT_TOP_SO     ?= $(CHECKS_ROOT)/build/signoff/top_pre
HOLD_SHIFT_THREADS    ?= 4

.PHONY: hold-shift

hold-shift:
	python3 $(CHECKS_ROOT)/scripts/hold_shift.py --work $(HOLD_SHIFT_BUILD) --out $(HOLD_SHIFT_REPORT) \
	  --command 'make hold-shift$(if $(MAKEOVERRIDES), $(MAKEOVERRIDES))' --threads $(HOLD_SHIFT_THREADS) \
	  --rules $(HOLD_SHIFT_RULES) --kit-rules $(HOLD_SHIFT_KIT)/$(notdir $(HOLD_SHIFT_RULES)) \
	  --kit-lef $(HOLD_SHIFT_KIT)/sg13g2_tech.lef \
	  --extract $(CHECKS_ROOT)/flow/common/extract.tcl --timing $(CHECKS_ROOT)/scripts/hold_shift.tcl \
	  --level engine $(HOLD_SHIFT_ENGINE_DEF) $(CHECKS_ENGINE_SDC) $(CHECKS_ROOT)/flow/engine/back.mk $(HOLD_SHIFT_ENGINE_SO) \
	  --lefs $(CHECKS_ENGINE_LEFS) --libs $(CHECKS_ENGINE_fast) \
	  --level top $(HOLD_SHIFT_TOP_DEF) $(CHECKS_TOP_SDC) $(CHECKS_ROOT)/flow/top/back.mk $(HOLD_SHIFT_TOP_SO) \
	  --lefs $(CHECKS_TOP_LEFS) --libs $(CHECKS_TOP_fast)
