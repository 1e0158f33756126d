# ============================================================================
# engine.mk : band engine from RTL to placement
# ============================================================================

ENGINE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ENGINE_ROOT)/tools/tools.mk
include $(ENGINE_ROOT)/tools/top.mk

ENGINE_BUILD   ?= $(ENGINE_ROOT)/build/engine
ENGINE_FLOW    := $(ENGINE_ROOT)/flow/engine
ENGINE_CONFIG  := $(ENGINE_FLOW)/config.mk
ENGINE_SDC     := $(ENGINE_ROOT)/constraints/bse_engine.sdc
ENGINE_SOURCES ?= $(ENGINE_ROOT)/rtl/bse_pkg.sv \
                  $(sort $(wildcard $(ENGINE_ROOT)/rtl/lib/*.sv)) \
                  $(sort $(wildcard $(ENGINE_ROOT)/rtl/engine/*.sv))
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/bse_engine.v
ENGINE_WORK    := $(ENGINE_BUILD)/flow
ENGINE_RESULTS := $(ENGINE_WORK)/results/ihp-sg13g2/bse_engine/base

ENGINE_KIT     := $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_LIBS    := $(ENGINE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(ENGINE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_LEFS    := $(ENGINE_KIT)/lef/sg13g2_tech.lef $(ENGINE_KIT)/lef/sg13g2_stdcell.lef
ENGINE_MACROS  := $(ENGINE_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The platform's don't-use cells
ENGINE_BARRED  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

.PHONY: engine-synth engine-floorplan engine-place engine-check-floorplan engine-force

engine-synth:           $(ENGINE_NETLIST)
engine-floorplan:       $(ENGINE_BUILD)/floorplan.def
engine-place:           $(ENGINE_BUILD)/place_repaired.def $(ENGINE_BUILD)/place.png $(ENGINE_BUILD)/place_timing.rpt
engine-check-floorplan: $(ENGINE_BUILD)/place_repaired.def
	python3 $(ENGINE_ROOT)/scripts/check_floorplan.py --def $< \
	  --lef $(ENGINE_LEFS) $(ENGINE_MACROS) --config $(ENGINE_CONFIG)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the sha256 of its inputs and settings
# changes, so a stage runs again on a change of content and never on a date.
engine-force:

# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(ENGINE_BUILD)/synth.sum: engine-force
	$(call content_stamp,$(ENGINE_SOURCES) $(ENGINE_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(ENGINE_LIBS) $(ENGINE_BARRED) sg13g2_slgcp_1 8 $(ENGINE_SYNTH_EFFORT))

$(ENGINE_BUILD)/floorplan.sum: $(ENGINE_NETLIST) engine-force
	$(call content_stamp,$(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_CONFIG) $(addprefix $(ENGINE_FLOW)/,tracks.tcl fastroute.tcl pins.tcl floorplan.tcl pdn.tcl pdn_metal5.tcl rows.tcl) $(ENGINE_ROOT)/flow/common/scan_swap.tcl $(TOOLS_DIR)/tools.mk,$(FLOW_HOME))

$(ENGINE_BUILD)/place.sum: $(ENGINE_BUILD)/floorplan.def engine-force
	$(call content_stamp,$(ENGINE_BUILD)/floorplan.def $(ENGINE_CONFIG) $(addprefix $(ENGINE_FLOW)/,global_place.tcl capture.tcl spares.tcl scan_enable_tree.tcl) $(ENGINE_ROOT)/flow/common/scan_stitch.tcl,)

$(ENGINE_BUILD)/repair.sum: $(ENGINE_BUILD)/place.def engine-force
	$(call content_stamp,$(ENGINE_BUILD)/place.def $(ENGINE_SDC) $(ENGINE_ROOT)/flow/common/place_repair.tcl $(ENGINE_FLOW)/sram_ties.tcl $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk,$(ENGINE_LIBS) $(ENGINE_BARRED) $(ENGINE_SETUP_MARGIN) few_cells)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Registers that share an enable are clock-gated, eight at most behind a gate.
# The engine has setup slack to spend on the slower mapping's smaller area.
ENGINE_SYNTH_EFFORT ?= high

$(ENGINE_NETLIST): SYNTH_CLOCK_GATE := sg13g2_slgcp_1
$(ENGINE_NETLIST): SYNTH_GATE_BITS  := 8
$(ENGINE_NETLIST): SYNTH_EFFORT     := $(ENGINE_SYNTH_EFFORT)

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,bse_engine,$@,$(ENGINE_SOURCES),$(ENGINE_SDC),$(ENGINE_LIBS),$(ENGINE_LEFS),$(ENGINE_BARRED),$(@D)/synth.log)

# ----------------------------------------------------------------------------
# Floorplan, pins and power grid
# ----------------------------------------------------------------------------
$(ENGINE_BUILD)/floorplan.def: $(ENGINE_BUILD)/floorplan.sum | $(ENGINE_NETLIST)
	$(call layout,$(ENGINE_CONFIG),$(ENGINE_WORK),$(ENGINE_NETLIST),do-yosys do-1_synth do-floorplan)
	$(call layout_def,$(ENGINE_RESULTS)/2_floorplan.odb,$@)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(ENGINE_BUILD)/place.def: $(ENGINE_BUILD)/place.sum | $(ENGINE_BUILD)/floorplan.def
	$(call layout,$(ENGINE_CONFIG),$(ENGINE_WORK),$(ENGINE_NETLIST),do-place)
	$(call layout_def,$(ENGINE_RESULTS)/3_place.odb,$@)

# ----------------------------------------------------------------------------
# Repair after placement
# ----------------------------------------------------------------------------
# Slew, load and setup repair at the slow corner, aiming a little past zero,
# and legalization. Later stages start from its database.
ENGINE_SETUP_MARGIN := 0.05

$(ENGINE_BUILD)/place_repaired.def: $(ENGINE_BUILD)/repair.sum | $(ENGINE_BUILD)/place.def
	REPAIR_FROM=$(ENGINE_RESULTS)/3_place.odb REPAIR_LIBS='$(ENGINE_LIBS)' REPAIR_SDC=$(ENGINE_SDC) \
	REPAIR_RC=$(ENGINE_KIT)/setRC.tcl REPAIR_DONT_USE='$(ENGINE_BARRED)' \
	REPAIR_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) REPAIR_MATCH_FOOTPRINT=1 REPAIR_TIES_TCL=$(ENGINE_FLOW)/sram_ties.tcl \
	REPAIR_FEW_CELLS=1 \
	REPAIR_ODB=$(ENGINE_BUILD)/place_repaired.odb REPAIR_DEF=$@ \
	$(call layout_script,$(ENGINE_ROOT)/flow/common/place_repair.tcl,$(ENGINE_BUILD)/place_repair.log)

$(ENGINE_BUILD)/place.png: $(ENGINE_BUILD)/place_repaired.def
	@mkdir -p $(ENGINE_ROOT)/doc/img
	IMAGE_LEFS='$(ENGINE_LEFS) $(ENGINE_MACROS)' IMAGE_DEF=$< \
	IMAGE_FILES='$@ 1600 $(ENGINE_ROOT)/doc/img/engine_place.png 480' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ENGINE_FLOW)/image.tcl

# Setup at the slow corner with placement parasitics and ideal clocks, in the
# layout tool whose estimates the repair used
$(ENGINE_BUILD)/place_timing.rpt: $(ENGINE_BUILD)/place_repaired.def $(ENGINE_FLOW)/place_timing.tcl $(ENGINE_ROOT)/flow/common/path_groups.tcl
	TIMING_LEFS='$(ENGINE_LEFS) $(ENGINE_MACROS)' TIMING_DEF=$< TIMING_SDC=$(ENGINE_SDC) \
	TIMING_LIBS='$(ENGINE_LIBS)' TIMING_RC=$(ENGINE_KIT)/setRC.tcl \
	$(call layout_script,$(ENGINE_FLOW)/place_timing.tcl,$@.log)
	grep -v '^\[INFO ODB' $@.log > $@

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# These stages run as a variant of the flow from the repaired placement, so
# the placement's own results stay as the repair stage read them.
ENGINE_BACK    := $(ENGINE_WORK)/results/ihp-sg13g2/bse_engine/route
ENGINE_BACK_LOGS := $(ENGINE_WORK)/logs/ihp-sg13g2/bse_engine/route
ENGINE_BACK_REPORTS := $(ENGINE_WORK)/reports/ihp-sg13g2/bse_engine/route
ENGINE_FINAL   := $(ENGINE_BUILD)/final
ENGINE_STAGE    = $(call layout,$(ENGINE_CONFIG),$(ENGINE_WORK),$(ENGINE_NETLIST),FLOW_VARIANT=route $(1))

$(ENGINE_BUILD)/cts.sum: $(ENGINE_BUILD)/place_repaired.def engine-force
	$(call content_stamp,$(ENGINE_BUILD)/place_repaired.def $(ENGINE_SDC) $(ENGINE_FLOW)/back.mk $(addprefix $(ENGINE_ROOT)/flow/common/,cts_macros.tcl post_cts.tcl),)

$(ENGINE_BUILD)/route.sum: $(ENGINE_BUILD)/cts.def engine-force
	$(call content_stamp,$(ENGINE_BUILD)/cts.def $(ENGINE_FLOW)/back.mk $(ENGINE_FLOW)/fastroute.tcl $(ENGINE_FLOW)/pre_route.tcl $(addprefix $(ENGINE_ROOT)/flow/common/,route_repair.tcl extract.tcl),)

$(ENGINE_BUILD)/cts.def: $(ENGINE_BUILD)/cts.sum | $(ENGINE_BUILD)/place_repaired.def
	@mkdir -p $(ENGINE_BACK)
	cp $(ENGINE_BUILD)/place_repaired.odb $(ENGINE_BACK)/3_place.odb
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_BACK)/3_place.sdc
	$(call ENGINE_STAGE,do-cts) > $(ENGINE_BUILD)/cts.make.log 2>&1
	$(call layout_def,$(ENGINE_BACK)/4_cts.odb,$@)

$(ENGINE_BUILD)/route.def: $(ENGINE_BUILD)/route.sum | $(ENGINE_BUILD)/cts.def
	rm -f $(ENGINE_BACK)/route_repair_kept.txt
	$(call ENGINE_STAGE,do-5_1_grt do-5_2_route) > $(ENGINE_BUILD)/route.make.log 2>&1
	kept=$$(cat $(ENGINE_BACK)/route_repair_kept.txt); if [ "$$kept" != current ]; then cp "$$kept" $(ENGINE_BACK)/5_2_route.odb; fi
	$(call ENGINE_STAGE,do-5_3_fillcell do-5_route do-5_route.sdc) >> $(ENGINE_BUILD)/route.make.log 2>&1
	$(call ENGINE_STAGE,do-finish do-gds) > $(ENGINE_BUILD)/finish.make.log 2>&1
	@mkdir -p $(ENGINE_FINAL)
	$(foreach kind,gds v spef sdc def,cp $(ENGINE_BACK)/6_final.$(kind) $(ENGINE_FINAL)/bse_engine.$(kind) &&) true
	cp $(ENGINE_BACK)/6_final.def $@

.PHONY: engine-cts engine-route
engine-cts:   $(ENGINE_BUILD)/cts.def
engine-route: $(ENGINE_BUILD)/route.def

# ----------------------------------------------------------------------------
# Reports on the routed engine
# ----------------------------------------------------------------------------
# SRAM read and write paths (DR-8) and clock arrival by group of sinks, at
# the slow and fast corners, each corner in a session of its own.
ENGINE_CORNER_LIBS_slow := $(ENGINE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(ENGINE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_CORNER_LIBS_fast := $(ENGINE_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $(ENGINE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
ENGINE_REPORTS := $(foreach corner,slow fast,$(ENGINE_FINAL)/sram_timing_$(corner).rpt $(ENGINE_FINAL)/clock_$(corner).rpt)

.PHONY: engine-reports
engine-reports: $(ENGINE_REPORTS)

$(ENGINE_FINAL)/sram_timing_%.rpt: $(ENGINE_BUILD)/route.def $(ENGINE_ROOT)/flow/common/sram_timing.tcl
	TIMING_CORNER=$* TIMING_LEFS='$(ENGINE_LEFS) $(ENGINE_MACROS)' TIMING_LIBS='$(ENGINE_CORNER_LIBS_$*)' \
	TIMING_DB=$(ENGINE_BACK)/6_final.odb TIMING_SDC=$(ENGINE_SDC) TIMING_RC=$(ENGINE_KIT)/setRC.tcl \
	TIMING_SPEF=$(ENGINE_FINAL)/bse_engine.spef \
	$(call layout_script,$(ENGINE_ROOT)/flow/common/sram_timing.tcl,$@.log)
	grep -v '^\[INFO\|^read \|generated-by' $@.log > $@

$(ENGINE_FINAL)/clock_%.rpt: $(ENGINE_BUILD)/route.def $(ENGINE_ROOT)/flow/common/clock_report.tcl
	CLOCK_CORNER=$* CLOCK_LEFS='$(ENGINE_LEFS) $(ENGINE_MACROS)' CLOCK_LIBS='$(ENGINE_CORNER_LIBS_$*)' \
	CLOCK_DB=$(ENGINE_BACK)/6_final.odb CLOCK_SDC=$(ENGINE_SDC) CLOCK_RC=$(ENGINE_KIT)/setRC.tcl \
	CLOCK_SPEF=$(ENGINE_FINAL)/bse_engine.spef \
	CLOCK_GROUPS='registers *$$_* srams *u_macro* line_buffer u_line_buffer* trees u_column_tree*' \
	$(call layout_script,$(ENGINE_ROOT)/flow/common/clock_report.tcl,$@.log)
	grep -v '^\[INFO\|^read \|generated-by' $@.log > $@

# Picture of the routed engine, also kept in the documents
$(ENGINE_FINAL)/route.png: $(ENGINE_BUILD)/route.def $(ENGINE_FLOW)/image.tcl
	@mkdir -p $(ENGINE_ROOT)/doc/img
	IMAGE_LEFS='$(ENGINE_LEFS) $(ENGINE_MACROS)' IMAGE_DEF=$(ENGINE_FINAL)/bse_engine.def \
	IMAGE_FILES='$@ 1600 $(ENGINE_ROOT)/doc/img/engine_route.png 480' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ENGINE_FLOW)/image.tcl > $(ENGINE_FINAL)/image.log 2>&1

engine-reports: $(ENGINE_FINAL)/route.png
