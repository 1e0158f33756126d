# ============================================================================
# top.mk : strain engine top from RTL to placement
# ============================================================================

TOP_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TOP_ROOT)/tools/tools.mk
include $(TOP_ROOT)/tools/top.mk

TOP_BUILD      ?= $(TOP_ROOT)/build/top
TOP_FLOW       := $(TOP_ROOT)/flow/top
TOP_CONFIG     := $(TOP_FLOW)/config.mk
TOP_SDC        := $(TOP_ROOT)/constraints/bse_top.sdc
TOP_MAIN       ?= $(TOP_ROOT)/rtl/top/bse_top.sv
TOP_SOURCES    ?= $(TOP_ROOT)/rtl/bse_pkg.sv \
                  $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
                  $(filter-out %/bse_top.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))) \
                  $(TOP_MAIN)
TOP_NETLIST    := $(TOP_BUILD)/synth/bse_top.v
TOP_WORK       := $(TOP_BUILD)/flow
TOP_RESULTS    := $(TOP_WORK)/results/ihp-sg13g2/bse_top/base

TOP_KIT        := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LEFS       := $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef
TOP_DONT_USE   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The engine is a hard macro at the top, seen through the views below. The
# config reads them from TOP_VIEWS.
export TOP_VIEWS ?= $(TOP_BUILD)/engine_views
TOP_ENGINE_LEF := $(TOP_VIEWS)/bse_engine.lef
TOP_ENGINE_LIB  = $(TOP_VIEWS)/bse_engine_$(1).lib
TOP_MACROS     := $(TOP_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_ENGINE_LEF)
TOP_SYNTH_LIBS := $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(TOP_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(call TOP_ENGINE_LIB,slow)

.PHONY: top-views top-synth top-floorplan top-place top-check-floorplan top-force

top-views:     $(TOP_ENGINE_LEF) $(foreach corner,slow fast typ,$(call TOP_ENGINE_LIB,$(corner)))
top-synth:     $(TOP_NETLIST) $(TOP_BUILD)/synth/cells.txt
top-floorplan: $(TOP_BUILD)/floorplan.def
top-place:     $(TOP_BUILD)/synth/cells.txt $(TOP_BUILD)/place_repaired.def $(TOP_BUILD)/place.png $(TOP_BUILD)/place_timing.rpt
top-check-floorplan: $(TOP_BUILD)/place_repaired.def
	python3 $(TOP_ROOT)/scripts/check_floorplan_top.py --def $< \
	  --lef $(TOP_LEFS) $(TOP_MACROS) --config $(TOP_CONFIG)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the sha256 of its inputs and settings
# changes, so a stage runs again on a change of content and never on a date.
top-force:

ifndef content_stamp
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef
endif

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
# The top is laid out and signed off against the engine's hand-off views
# (make views-engine): its abstract and one Liberty a corner, written from
# the routed engine with parasitics from the same extractor that sign-off
# runs. They are copied under the names that the flow reads, and only when
# their content changes.
TOP_ENGINE_BUILD    ?= $(TOP_ROOT)/build/engine
TOP_ENGINE_SDC      := $(TOP_ROOT)/constraints/bse_engine.sdc
export TOP_ENGINE_GDS ?= $(TOP_ENGINE_BUILD)/final/bse_engine.gds
TOP_VIEW_CORNERS    := slow fast typ
TOP_HANDOFF         ?= $(TOP_ROOT)/build/views/engine
TOP_HANDOFF_slow    := slow_1p08V_125C
TOP_HANDOFF_fast    := fast_1p32V_m40C
TOP_HANDOFF_typ     := typ_1p20V_25C

# $(call copy_changed,FROM,TO)
copy_changed = @mkdir -p $(dir $(2)); cmp -s $(1) $(2) || cp $(1) $(2)

$(TOP_ENGINE_LEF): $(TOP_HANDOFF)/bse_engine.lef views-engine
	$(call copy_changed,$<,$@)


.SECONDEXPANSION:
$(TOP_VIEWS)/bse_engine_%.lib: $(TOP_HANDOFF)/bse_engine_$$(TOP_HANDOFF_$$*).lib views-engine
	$(call copy_changed,$<,$@)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The engine is a macro here: its RTL is left out, and its slow Liberty
# stands last among the libraries.
$(TOP_BUILD)/synth.sum: $(TOP_ENGINE_LEF) $(foreach corner,$(TOP_VIEW_CORNERS),$(call TOP_ENGINE_LIB,$(corner))) top-force
	$(call content_stamp,$(TOP_SOURCES) $(TOP_SDC) $(call TOP_ENGINE_LIB,slow) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(TOP_SYNTH_LIBS) $(TOP_DONT_USE))

$(TOP_NETLIST): $(TOP_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize,bse_top,$@,$(TOP_SOURCES),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_LEFS),$(TOP_DONT_USE),$(@D)/synth.log)

# The top's own logic cells, without macros, buffers and ties.
$(TOP_BUILD)/synth/cells.txt: $(TOP_NETLIST)
	awk '$$1 ~ /^[0-9]+$$/ && $$3 ~ /^sg13g2_/ { all += $$1; area += $$2; \
	      if ($$3 ~ /^sg13g2_(buf|tiehi|tielo)/) { left += $$1; left_area += $$2 } } \
	     END { printf "standard cells      %8d %12.1f um2\n", all, area; \
	           printf "buffers and ties    %8d %12.1f um2\n", left, left_area; \
	           printf "own logic cells     %8d %12.1f um2\n", all - left, area - left_area }' \
	  $(@D)/synth.log > $@
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan: engines, banks, regions, pins and grid
# ----------------------------------------------------------------------------
$(TOP_BUILD)/floorplan.sum: $(TOP_NETLIST) top-force
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_ENGINE_LEF) $(foreach corner,$(TOP_VIEW_CORNERS),$(call TOP_ENGINE_LIB,$(corner))) $(addprefix $(TOP_FLOW)/,fastroute.tcl geometry.tcl pins.tcl floorplan.tcl pdn.tcl wide_straps.tcl) $(TOP_ROOT)/flow/engine/tracks.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOOLS_DIR)/tools.mk,$(FLOW_HOME))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.sum | $(TOP_NETLIST)
	rm -rf $(TOP_WORK)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-yosys do-1_synth do-floorplan) > $(TOP_BUILD)/floorplan.make.log 2>&1
	$(call layout_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.def top-force
	$(call content_stamp,$(TOP_BUILD)/floorplan.sum $(addprefix $(TOP_FLOW)/,global_place.tcl spares.tcl join_units.tcl) $(TOP_ROOT)/flow/common/scan_stitch.tcl,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/repair.sum: $(TOP_BUILD)/place.def top-force
	$(call content_stamp,$(TOP_BUILD)/place.def $(TOP_SDC) $(TOP_SYNTH_LIBS) $(addprefix $(TOP_FLOW)/,open_units.tcl close_units.tcl join_units.tcl) $(TOP_ROOT)/flow/common/place_repair.tcl $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk,$(TOP_DONT_USE) $(TOP_SETUP_MARGIN))

# The top's layout stages run on a pinned count of threads, so that they
# repeat exactly; the engine keeps the count of the layout tool's make
# include.
TOP_THREADS ?= 8
$(addprefix $(TOP_BUILD)/,floorplan.def place.def place_repaired.def place_timing.rpt cts.def route.def): PNR_THREADS = $(TOP_THREADS)
TOP_PLACE_THREADS ?= $(PNR_THREADS)

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.sum | $(TOP_BUILD)/floorplan.def
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-place NUM_CORES=$(TOP_PLACE_THREADS)) > $(TOP_BUILD)/place.make.log 2>&1
	$(call layout_def,$(TOP_RESULTS)/3_place.odb,$@)

# ----------------------------------------------------------------------------
# Repair after placement
# ----------------------------------------------------------------------------
# Slew, load and setup repair at the slow corner, aiming a little past zero,
# with the unit regions off and the buffers of placement removed, then the
# regions back, new cells joined to their units and legalization. Later
# stages start from its database.
TOP_SETUP_MARGIN := 0.05

$(TOP_BUILD)/place_repaired.def: $(TOP_BUILD)/repair.sum | $(TOP_BUILD)/place.def
	REPAIR_FROM=$(TOP_RESULTS)/3_place.odb REPAIR_LIBS='$(TOP_SYNTH_LIBS)' REPAIR_SDC=$(TOP_SDC) \
	REPAIR_RC=$(TOP_KIT)/setRC.tcl REPAIR_DONT_USE='$(TOP_DONT_USE)' \
	REPAIR_SETUP_MARGIN=$(TOP_SETUP_MARGIN) REPAIR_OPEN_TCL=$(TOP_FLOW)/open_units.tcl \
	REPAIR_CLOSE_TCL=$(TOP_FLOW)/close_units.tcl \
	REPAIR_ODB=$(TOP_BUILD)/place_repaired.odb REPAIR_DEF=$@ \
	$(call layout_script,$(TOP_ROOT)/flow/common/place_repair.tcl,$(TOP_BUILD)/place_repair.log)

# Slow-corner timing with placement parasitics after the repair, the longest
# paths by interface and the utilization of each region.
$(TOP_BUILD)/place_timing.rpt: $(TOP_BUILD)/place_repaired.def $(TOP_FLOW)/place_timing.tcl $(TOP_ROOT)/flow/common/path_groups.tcl
	TIMING_LEFS='$(TOP_LEFS) $(TOP_MACROS)' TIMING_DEF=$< TIMING_SDC=$(TOP_SDC) \
	TIMING_LIBS='$(TOP_SYNTH_LIBS)' TIMING_RC=$(TOP_KIT)/setRC.tcl \
	$(call layout_script,$(TOP_FLOW)/place_timing.tcl,$@)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place_repaired.def $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_ROOT)/doc/img
	IMAGE_LEFS='$(TOP_LEFS) $(TOP_MACROS)' IMAGE_DEF=$< \
	IMAGE_FILES='$@ 2000 $(TOP_ROOT)/doc/img/top_place.png 640' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# These stages run as a variant of the flow from the repaired placement, so
# the placement's own results stay as the repair stage read them. Detailed
# routing starts only from a global route without overflow, or with the
# overflow listed as a miss in signoff/pending.
TOP_BACK       := $(TOP_WORK)/results/ihp-sg13g2/bse_top/route
TOP_FINAL      := $(TOP_BUILD)/final
TOP_ROUTE_THREADS ?= $(PNR_THREADS)
TOP_STAGE       = $(call layout,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),FLOW_VARIANT=route $(1))

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place_repaired.def top-force
	$(call content_stamp,$(TOP_BUILD)/place_repaired.def $(TOP_SDC) $(TOP_FLOW)/back.mk $(TOP_FLOW)/post_cts.tcl $(TOP_ROOT)/tools/layout_settings.tcl $(addprefix $(TOP_ROOT)/flow/common/,cts_macros.tcl post_cts.tcl),)

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.def top-force
	$(call content_stamp,$(TOP_BUILD)/cts.def $(TOP_FLOW)/back.mk $(addprefix $(TOP_FLOW)/,fastroute.tcl pre_route.tcl post_route.tcl) $(addprefix $(TOP_ROOT)/flow/common/,route_repair.tcl extract.tcl) $(TOP_ENGINE_GDS),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.sum | $(TOP_BUILD)/place_repaired.def
	@mkdir -p $(TOP_BACK)
	cp $(TOP_BUILD)/place_repaired.odb $(TOP_BACK)/3_place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BACK)/3_place.sdc
	$(call TOP_STAGE,do-cts) > $(TOP_BUILD)/cts.make.log 2>&1
	$(call layout_def,$(TOP_BACK)/4_cts.odb,$@)

$(TOP_BUILD)/route.def: $(TOP_BUILD)/route.sum | $(TOP_BUILD)/cts.def
	rm -f $(TOP_BACK)/route_repair_kept.txt
	$(call TOP_STAGE,do-5_1_grt NUM_CORES=$(TOP_ROUTE_THREADS)) > $(TOP_BUILD)/route.make.log 2>&1
	awk '/Final congestion report/ { found = 1 } found && $$1 == "Total" { print "global route overflow: " $$NF; total = $$NF } \
	     END { exit !(found && total == 0) }' $(TOP_WORK)/logs/ihp-sg13g2/bse_top/route/5_1_grt.log \
	  || grep '^top_route_overflow ' $(TOP_ROOT)/signoff/pending
	$(call TOP_STAGE,do-5_2_route NUM_CORES=$(TOP_ROUTE_THREADS)) >> $(TOP_BUILD)/route.make.log 2>&1
	kept=$$(cat $(TOP_BACK)/route_repair_kept.txt); if [ "$$kept" != current ]; then cp "$$kept" $(TOP_BACK)/5_2_route.odb; fi
	$(call TOP_STAGE,do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_ROUTE_THREADS)) >> $(TOP_BUILD)/route.make.log 2>&1
	$(call TOP_STAGE,do-finish do-gds) > $(TOP_BUILD)/finish.make.log 2>&1
	@mkdir -p $(TOP_FINAL)
	$(foreach kind,gds v spef sdc def,cp $(TOP_BACK)/6_final.$(kind) $(TOP_FINAL)/bse_top.$(kind) &&) true
	cp $(TOP_BACK)/6_final.def $@

.PHONY: top-cts top-route
top-cts:   $(TOP_BUILD)/cts.def
top-route: $(TOP_BUILD)/route.def

# ----------------------------------------------------------------------------
# Reports on the routed top
# ----------------------------------------------------------------------------
# Bank read and write paths (DR-8) and clock arrival by group of sinks, at
# the slow and fast corners, each corner in a session of its own. The
# engines are seen through their views here; make flat-timing times their
# registers flat.
TOP_CORNER_LIBS_slow := $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(TOP_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(call TOP_ENGINE_LIB,slow)
TOP_CORNER_LIBS_fast := $(TOP_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(TOP_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(call TOP_ENGINE_LIB,fast)
TOP_REPORTS := $(foreach corner,slow fast,$(TOP_FINAL)/sram_timing_$(corner).rpt $(TOP_FINAL)/clock_$(corner).rpt)
TOP_CLOCK_GROUPS := engines *u_engine/clk banks *u_bank* clk_rst u_clk_rst* pix_dist u_pix_dist* \
                    sinks g_band*u_sink* sorter u_sorter* peak_list u_peak_list* refine u_refine* \
                    fit u_fit* frame_ctx u_frame_ctx* result_out u_result_out* cfg_ring u_cfg_ring*

.PHONY: top-reports
top-reports: $(TOP_REPORTS)

$(TOP_FINAL)/sram_timing_%.rpt: $(TOP_BUILD)/route.def $(TOP_ROOT)/flow/common/sram_timing.tcl
	TIMING_CORNER=$* TIMING_LEFS='$(TOP_LEFS) $(TOP_MACROS)' TIMING_LIBS='$(TOP_CORNER_LIBS_$*)' \
	TIMING_DB=$(TOP_BACK)/6_final.odb TIMING_SDC=$(TOP_SDC) TIMING_RC=$(TOP_KIT)/setRC.tcl \
	TIMING_SPEF=$(TOP_FINAL)/bse_top.spef \
	$(call layout_script,$(TOP_ROOT)/flow/common/sram_timing.tcl,$@.log)
	grep -v '^\[INFO\|^read \|generated-by' $@.log > $@

$(TOP_FINAL)/clock_%.rpt: $(TOP_BUILD)/route.def $(TOP_ROOT)/flow/common/clock_report.tcl
	CLOCK_CORNER=$* CLOCK_LEFS='$(TOP_LEFS) $(TOP_MACROS)' CLOCK_LIBS='$(TOP_CORNER_LIBS_$*)' \
	CLOCK_DB=$(TOP_BACK)/6_final.odb CLOCK_SDC=$(TOP_SDC) CLOCK_RC=$(TOP_KIT)/setRC.tcl \
	CLOCK_SPEF=$(TOP_FINAL)/bse_top.spef CLOCK_GROUPS='$(TOP_CLOCK_GROUPS)' \
	$(call layout_script,$(TOP_ROOT)/flow/common/clock_report.tcl,$@.log)
	grep -v '^\[INFO\|^read \|generated-by' $@.log > $@

# Picture of the routed top, also kept in the documents
$(TOP_FINAL)/route.png: $(TOP_BUILD)/route.def $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_ROOT)/doc/img
	IMAGE_LEFS='$(TOP_LEFS) $(TOP_MACROS)' IMAGE_DEF=$(TOP_FINAL)/bse_top.def \
	IMAGE_FILES='$@ 2000 $(TOP_ROOT)/doc/img/top_route.png 640' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_FINAL)/image.log 2>&1

top-reports: $(TOP_FINAL)/route.png

# Overflow of the kept global route over the die, also kept in the documents.
# The router writes no congestion report for a route without overflow, so
# an empty one is drawn then, once the log shows a total of 0.
TOP_CONGESTION := $(TOP_WORK)/reports/ihp-sg13g2/bse_top/route/congestion.rpt
$(TOP_FINAL)/congestion.png: $(TOP_BUILD)/route.def $(TOP_ROOT)/scripts/congestion_map.py
	report=$(TOP_CONGESTION); if [ ! -f $$report ]; then report=/dev/null; \
	  awk '/Final congestion report/ { found = 1 } found && $$1 == "Total" { total = $$NF } \
	       END { exit !(found && total == 0) }' $(TOP_WORK)/logs/ihp-sg13g2/bse_top/route/5_1_grt.log; fi; \
	python3 $(TOP_ROOT)/scripts/congestion_map.py $$report $(TOP_BUILD)/cts.def $@ 640 $(TOP_MACROS)
	cp $@ $(TOP_ROOT)/doc/img/top_congestion.png

top-reports: $(TOP_FINAL)/congestion.png
