# ============================================================================
# views.mk : hand-off views of the engine and the top
# ============================================================================

VIEWS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VIEWS_ROOT)/tools/tools.mk
include $(VIEWS_ROOT)/tools/top.mk

VIEWS_BUILD     ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK      := $(VIEWS_BUILD)/work
VIEWS_SCRIPT    := $(VIEWS_ROOT)/flow/views.tcl
VIEWS_EXTRACT   := $(VIEWS_ROOT)/flow/common/extract.tcl
VIEWS_EXTRACTOR ?= openroad

VIEWS_KIT       := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_RULES     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CELL_LEFS := $(VIEWS_KIT)/lef/sg13g2_tech.lef $(VIEWS_KIT)/lef/sg13g2_stdcell.lef

.PHONY: views views-engine views-top views-force

views: views-engine views-top

views-force:

ifndef content_stamp
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef
endif

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# Sign-off extracts with the kit's rules and reads wire capacitance 12%
# above nominal at the slow corner and 12% below it at the fast one. Each
# corner's SPEF carries that scale in its C_UNIT.
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func shift

VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C   := 1
VIEWS_CAP_fast_1p32V_m40C := 0.88

# The SRAMs' fast views are characterized at -55 C.
VIEWS_MEMORY_slow_1p08V_125C := slow_1p08V_125C
VIEWS_MEMORY_typ_1p20V_25C   := typ_1p20V_25C
VIEWS_MEMORY_fast_1p32V_m40C := fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top sees each engine through the engine's own hand-off views, so its
# views are written after them and again whenever they change.
VIEWS_NAME_engine   := bse_engine
VIEWS_FINAL_engine  ?= $(VIEWS_ROOT)/build/engine/final
VIEWS_SDC_engine    := $(VIEWS_ROOT)/constraints/bse_engine.sdc
VIEWS_LEFS_engine   := $(VIEWS_CELL_LEFS) $(VIEWS_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
VIEWS_LIBS_engine    = $(VIEWS_KIT)/lib/sg13g2_stdcell_$(1).lib \
                       $(VIEWS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(VIEWS_MEMORY_$(1)).lib
VIEWS_BLOCKS_engine :=

VIEWS_NAME_top      := bse_top
VIEWS_FINAL_top     ?= $(VIEWS_ROOT)/build/top/final
VIEWS_SDC_top       := $(VIEWS_ROOT)/constraints/bse_top.sdc
VIEWS_LEFS_top      := $(VIEWS_CELL_LEFS) $(VIEWS_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                       $(VIEWS_BUILD)/engine/bse_engine.lef
VIEWS_LIBS_top       = $(VIEWS_KIT)/lib/sg13g2_stdcell_$(1).lib \
                       $(VIEWS_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(VIEWS_MEMORY_$(1)).lib \
                       $(VIEWS_BUILD)/engine/bse_engine_$(1).lib
VIEWS_BLOCKS_top    := $(VIEWS_BUILD)/engine/bse_engine.lef

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(call views_level,LEVEL)
# Every view is written from the routed DEF of the final folder, which is
# what sign-off reads. Each group of views has a content stamp of its
# inputs, so it is written again only when they change.
define views_level
VIEWS_OUT_$(1) := $(VIEWS_BUILD)/$(1)/$(VIEWS_NAME_$(1))
VIEWS_RUN_$(1) := $(VIEWS_WORK)/$(1)
VIEWS_DEF_$(1) := $(VIEWS_FINAL_$(1))/$(VIEWS_NAME_$(1)).def

views-$(1): $$(addprefix $$(VIEWS_OUT_$(1)),.gds .lef .v .pg.v) \
            $$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))_$$(corner).lib $$(VIEWS_OUT_$(1))_$$(corner).spef) \
            $$(foreach mode,$(VIEWS_MODES),$$(VIEWS_OUT_$(1))_$$(mode).sdc)

.PRECIOUS: $$(VIEWS_RUN_$(1))/liberty_%.sum $$(VIEWS_RUN_$(1))/sdc_%.sum

# GDS
$$(VIEWS_RUN_$(1))/gds.sum: views-force
	$$(call content_stamp,$(VIEWS_FINAL_$(1))/$(VIEWS_NAME_$(1)).gds,)

$$(VIEWS_OUT_$(1)).gds: $$(VIEWS_RUN_$(1))/gds.sum
	@mkdir -p $$(@D)
	cp $(VIEWS_FINAL_$(1))/$(VIEWS_NAME_$(1)).gds $$@

# Abstract and netlists
$$(VIEWS_RUN_$(1))/layout.sum: $(VIEWS_BLOCKS_$(1)) views-force
	$$(call content_stamp,$$(VIEWS_DEF_$(1)) $(VIEWS_LEFS_$(1)) $(VIEWS_SCRIPT) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk,$(VIEWS_NAME_$(1)))

$$(VIEWS_OUT_$(1)).lef $$(VIEWS_OUT_$(1)).v $$(VIEWS_OUT_$(1)).pg.v &: $$(VIEWS_RUN_$(1))/layout.sum
	@mkdir -p $$(@D)
	VIEW_LEFS='$(VIEWS_LEFS_$(1))' VIEW_LIBS= VIEW_DEF=$$(VIEWS_DEF_$(1)) \
	VIEW_LEF=$$(VIEWS_OUT_$(1)).lef VIEW_NETLIST=$$(VIEWS_OUT_$(1)).v \
	VIEW_POWER_NETLIST=$$(VIEWS_OUT_$(1)).pg.v \
	$$(call layout_script,$(VIEWS_SCRIPT),$$(VIEWS_RUN_$(1))/layout.log) || \
	  { tail -n 20 $$(VIEWS_RUN_$(1))/layout.log; exit 1; }

# Parasitics, extracted by the open extractor that sign-off uses, because
# the layout tool's own extraction reads far less resistance into long wires
$$(VIEWS_RUN_$(1))/spef.sum: $(VIEWS_BLOCKS_$(1)) views-force
	$$(call content_stamp,$$(VIEWS_DEF_$(1)) $(VIEWS_LEFS_$(1)) $(VIEWS_RULES) $(VIEWS_EXTRACT),$(VIEWS_EXTRACTOR) $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_CAP_$(corner))))

$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))_$$(corner).spef) &: $$(VIEWS_RUN_$(1))/spef.sum
	@mkdir -p $$(@D)
	EXTRACT_LEFS='$(VIEWS_LEFS_$(1))' EXTRACT_DEF=$$(VIEWS_DEF_$(1)) EXTRACT_RULES=$(VIEWS_RULES) \
	EXTRACT_SPEF=$$(VIEWS_RUN_$(1))/nominal.spef \
	$(VIEWS_EXTRACTOR) -no_init -threads $(PNR_THREADS) -exit $(VIEWS_EXTRACT) > $$(VIEWS_RUN_$(1))/extract.log 2>&1 || \
	  { tail -n 20 $$(VIEWS_RUN_$(1))/extract.log; exit 1; }
	grep -qx '\*C_UNIT 1 PF' $$(VIEWS_RUN_$(1))/nominal.spef
	$(foreach corner,$(VIEWS_CORNERS),\
	  sed '1,30s/^\*C_UNIT 1 PF/*C_UNIT $(VIEWS_CAP_$(corner)) PF/' $$(VIEWS_RUN_$(1))/nominal.spef \
	    > $$(VIEWS_OUT_$(1))_$(corner).spef && \
	  grep -qx '\*C_UNIT $(VIEWS_CAP_$(corner)) PF' $$(VIEWS_OUT_$(1))_$(corner).spef &&) true
	rm -f $$(VIEWS_RUN_$(1))/nominal.spef

# Timing models of the functional mode, one corner a session, from the
# constraints without the driving cell, which write_timing_model would
# otherwise count into every arc
$$(VIEWS_RUN_$(1))/liberty_%.sum: $$(VIEWS_OUT_$(1))_%.spef $(VIEWS_BLOCKS_$(1)) \
                                  $(if $(VIEWS_BLOCKS_$(1)),$(VIEWS_BUILD)/engine/bse_engine_%.lib) views-force
	$$(call content_stamp,$$(VIEWS_DEF_$(1)) $$< $(VIEWS_SDC_$(1)) $(VIEWS_LEFS_$(1)) $$(call VIEWS_LIBS_$(1),$$*) $(VIEWS_SCRIPT) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk,func $(VIEWS_NAME_$(1))_$$*)

$$(VIEWS_OUT_$(1))_%.lib: $$(VIEWS_RUN_$(1))/liberty_%.sum
	grep -v '^ *set_driving_cell' $(VIEWS_SDC_$(1)) > $$(VIEWS_RUN_$(1))/model_$$*.sdc
	VIEW_LEFS='$(VIEWS_LEFS_$(1))' VIEW_LIBS='$$(call VIEWS_LIBS_$(1),$$*)' VIEW_DEF=$$(VIEWS_DEF_$(1)) \
	VIEW_SPEF=$$(VIEWS_OUT_$(1))_$$*.spef VIEW_SDC=$$(VIEWS_RUN_$(1))/model_$$*.sdc VIEW_MODE=func \
	VIEW_CELL=$(VIEWS_NAME_$(1)) VIEW_LIBRARY=$(VIEWS_NAME_$(1))_$$* VIEW_LIBERTY=$$@ \
	$$(call layout_script,$(VIEWS_SCRIPT),$$(VIEWS_RUN_$(1))/liberty_$$*.log) || \
	  { tail -n 20 $$(VIEWS_RUN_$(1))/liberty_$$*.log; exit 1; }

# Constraints of each mode as the session resolved them, with the reference
# pins of the mean clock arrival at the slow corner
$$(VIEWS_RUN_$(1))/sdc_%.sum: $$(VIEWS_OUT_$(1))_slow_1p08V_125C.spef $(VIEWS_BLOCKS_$(1)) \
                              $(if $(VIEWS_BLOCKS_$(1)),$(VIEWS_BUILD)/engine/bse_engine_slow_1p08V_125C.lib) views-force
	$$(call content_stamp,$$(VIEWS_DEF_$(1)) $$< $(VIEWS_SDC_$(1)) $(VIEWS_LEFS_$(1)) $$(call VIEWS_LIBS_$(1),slow_1p08V_125C) $(VIEWS_SCRIPT) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk,$$*)

$$(VIEWS_OUT_$(1))_%.sdc: $$(VIEWS_RUN_$(1))/sdc_%.sum
	VIEW_LEFS='$(VIEWS_LEFS_$(1))' VIEW_LIBS='$$(call VIEWS_LIBS_$(1),slow_1p08V_125C)' VIEW_DEF=$$(VIEWS_DEF_$(1)) \
	VIEW_SPEF=$$(VIEWS_OUT_$(1))_slow_1p08V_125C.spef VIEW_SDC=$(VIEWS_SDC_$(1)) VIEW_MODE=$$* \
	VIEW_CONSTRAINTS=$$@ \
	$$(call layout_script,$(VIEWS_SCRIPT),$$(VIEWS_RUN_$(1))/sdc_$$*.log) || \
	  { tail -n 20 $$(VIEWS_RUN_$(1))/sdc_$$*.log; exit 1; }
endef

$(eval $(call views_level,engine))
$(eval $(call views_level,top))

# Each level's views are written from its routed layout, which is made first
# when the views are asked for alone
ifdef ENGINE_BUILD
$(addprefix $(VIEWS_RUN_engine)/,gds.sum layout.sum spef.sum): | $(ENGINE_BUILD)/route.def
endif
ifdef TOP_BUILD
$(addprefix $(VIEWS_RUN_top)/,gds.sum layout.sum spef.sum): | $(TOP_BUILD)/route.def
endif
