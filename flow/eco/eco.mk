# ============================================================================
# eco.mk : kit-update ECO of the engine and the top, and hand-off views
# ============================================================================

ECO_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ECO_ROOT)/tools/tools.mk
include $(ECO_ROOT)/tools/top.mk

ECO_BUILD      ?= $(ECO_ROOT)/build/eco
ECO_FLOW       := $(ECO_ROOT)/flow/eco
ECO_THREADS    := 4
ECO_ROUNDS     ?= 3

ECO_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_CELL_LEF   := $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef
ECO_CELL_GDS   := $(ECO_PLATFORM)/gds/sg13g2_stdcell.gds

.PHONY: eco-engine eco-top handoff eco-force

eco-force:

ifndef content_stamp
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef
endif

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The late release bars the delay cells and the weakest buffer and
# inverter, and raises Metal1 to Metal5 capacitance in the technology LEF,
# the extraction rules and the wire estimates.
ECO_KIT        ?= $(ECO_ROOT)/build/kit
ECO_TECH_LEF   := $(ECO_KIT)/sg13g2_tech.lef
ECO_RULES      := $(ECO_KIT)/IHP_rcx_patterns.rules
ECO_RC         := $(ECO_KIT)/setRC.tcl
ECO_DONT_USE   := $(ECO_KIT)/dont_use.txt
ECO_KIT_FILES  := $(ECO_TECH_LEF) $(ECO_RULES) $(ECO_RC) $(ECO_DONT_USE)

# Each barred cell becomes the nearest allowed cell of its function. A delay
# cell becomes a plain buffer, and hold is then repaired with allowed cells.
ECO_SWAPS      := sg13g2_buf_1 sg13g2_buf_2 \
                  sg13g2_inv_1 sg13g2_inv_2 \
                  sg13g2_dlygate4sd1_1 sg13g2_buf_2 \
                  sg13g2_dlygate4sd2_1 sg13g2_buf_2 \
                  sg13g2_dlygate4sd3_1 sg13g2_buf_2

# Sign-off reads wire capacitance 12% above the rules' nominal at the slow
# corner and 12% below it at the fast one, under the constraints' own 5%
# derates. The ECO times and repairs with the same scale.
ECO_CAP_SCALES := slow 1.12 fast 0.88
ECO_CORNER_slow := slow_1p08V_125C
ECO_CORNER_typ  := typ_1p20V_25C
ECO_CORNER_fast := fast_1p32V_m40C

ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
ECO_SCRIPTS    := $(ECO_FLOW)/eco_steps.tcl $(ECO_ROOT)/flow/common/extract.tcl $(ECO_FLOW)/eco.mk \
                  $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/top.mk

# ----------------------------------------------------------------------------
# Steps of one level
# ----------------------------------------------------------------------------
# $(call eco_env,LEVEL) gives the settings that every step of a level reads.
eco_env = ECO_OUT=$(ECO_$(1)_STEPS) ECO_CAP_SCALES='$(ECO_CAP_SCALES)' \
          ECO_LIBS_slow='$(ECO_$(1)_LIBS_slow)' ECO_LIBS_fast='$(ECO_$(1)_LIBS_fast)' \
          ECO_TECH_LEF=$(ECO_TECH_LEF) ECO_LEFS='$(ECO_$(1)_LEFS)' ECO_RULES=$(ECO_RULES) \
          ECO_RC=$(ECO_RC) ECO_DONT_USE=$(ECO_DONT_USE) ECO_BARRED='$(ECO_$(1)_BARRED)' \
          ECO_SWAPS='$(ECO_SWAPS)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_SDC=$(ECO_$(1)_SDC) \
          ECO_EXTRACTOR=openroad ECO_EXTRACT_TCL=$(ECO_ROOT)/flow/common/extract.tcl \
          ECO_THREADS=$(ECO_THREADS) ECO_HELD_PORTS=test_mode \
          ECO_ROUTE_TCL=$(ECO_$(1)_ROUTE_TCL) MIN_ROUTING_LAYER=Metal2 \
          MAX_ROUTING_LAYER=$(ECO_$(1)_TOP_LAYER) $(ECO_$(1)_SETTINGS)

# $(call eco_run,LEVEL) runs the swap, then repair rounds while the last
# step is kept and not yet clean, and copies the last kept step to the
# final folder. A round that leaves timing or the electrical checks worse
# is undone: the level goes on from the step before it.
define eco_run
	rm -rf $(ECO_$(1)_STEPS) && mkdir -p $(ECO_$(1)_STEPS) $(ECO_$(1)_FINAL)
	cp $(ECO_$(1)_FROM) $(ECO_$(1)_STEPS)/start.odb
	$(call eco_env,$(1)) ECO_TAG=swap ECO_STEP=swap ECO_FROM=$(ECO_$(1)_STEPS)/start \
	  $(call layout_script,$(ECO_$(1)_SCRIPT),$(ECO_$(1)_STEPS)/swap.log) || \
	  { tail -n 30 $(ECO_$(1)_STEPS)/swap.log; exit 1; }
	kept=swap; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(call eco_env,$(1)) ECO_TAG=round_$$round ECO_STEP=repair ECO_FROM=$(ECO_$(1)_STEPS)/$$kept \
	    $(call layout_script,$(ECO_$(1)_SCRIPT),$(ECO_$(1)_STEPS)/round_$$round.log) || \
	    { tail -n 30 $(ECO_$(1)_STEPS)/round_$$round.log; exit 1; }; \
	  verdict=$$(cat $(ECO_$(1)_STEPS)/round_$${round}_verdict.txt); \
	  echo "round $$round: $$verdict"; \
	  test "$$verdict" = kept || break; \
	  kept=round_$$round; \
	done; \
	echo "last kept step: $$kept"; \
	cd $(ECO_$(1)_STEPS) && \
	cp $$kept.def $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME).def && \
	cp $$kept.odb $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME).odb && \
	cp $$kept.v $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME).v && \
	cp $${kept}_slow.spef $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME)_$(ECO_CORNER_slow).spef && \
	cp $${kept}_nominal.spef $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME)_$(ECO_CORNER_typ).spef && \
	cp $${kept}_fast.spef $(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME)_$(ECO_CORNER_fast).spef && \
	cp swap_barred_before.rpt $(ECO_$(1)_FINAL)/barred_before.rpt && \
	cp $${kept}_barred_after.rpt $(ECO_$(1)_FINAL)/barred_after.rpt && \
	cp $${kept}_figures.txt $(ECO_$(1)_FINAL)/figures.txt
	grep -q '^ *total *0$$' $(ECO_$(1)_FINAL)/barred_after.rpt || \
	  { echo "barred cells left in $(ECO_$(1)_NAME)"; exit 1; }
endef

# $(call eco_gds,LEVEL) streams the final DEF with the cells' and macros'
# GDS, as the flow's merge does. The LEF paths of the layer file count from
# the DEF's folder. The stream's dates are cleared, so that streaming the
# same layout again gives the same file that sign-off judged.
define eco_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/sg13g2.lyt \
	  --output $(ECO_$(1)_FINAL)/klayout.lyt --lef-files $(ECO_$(1)_LEFS) \
	  --reference-dir $(ECO_$(1)_FINAL) --map-files $(ECO_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(ECO_$(1)_NAME) -rd in_def=$(ECO_$(1)_FINAL)/$(ECO_$(1)_NAME).def \
	  -rd in_files='$(ECO_$(1)_GDS)' -rd seal_file= -rd out_file=$(basename $@).new.gds \
	  -rd tech_file=$(ECO_$(1)_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_$(1)_FINAL)/gds.log 2>&1 || \
	  { tail -n 20 $(ECO_$(1)_FINAL)/gds.log; exit 1; }
	python3 $(ECO_ROOT)/scripts/gds_zero_stamps.py $(basename $@).new.gds
	mv -f $(basename $@).new.gds $@
endef

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The start is the routed engine as make engine-route builds it.
ECO_ENGINE          := $(ECO_BUILD)/engine
ECO_ENGINE_STEPS    := $(ECO_ENGINE)/steps
ECO_ENGINE_FINAL    := $(ECO_ENGINE)/final
ECO_ENGINE_NAME     := bse_engine
ECO_ENGINE_BUILD    ?= $(ECO_ROOT)/build/engine
ECO_ENGINE_FROM     ?= $(ECO_ENGINE_BUILD)/flow/results/ihp-sg13g2/bse_engine/route/6_final.odb
ECO_ENGINE_SCRIPT   := $(ECO_FLOW)/engine_eco.tcl
ECO_ENGINE_SDC      := $(ECO_ROOT)/constraints/bse_engine.sdc
ECO_ENGINE_MACRO    := RM_IHPSG13_2P_256x32_c2_bm_bist
ECO_ENGINE_LIBS_slow := $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ECO_SRAM)/lib/$(ECO_ENGINE_MACRO)_slow_1p08V_125C.lib
ECO_ENGINE_LIBS_fast := $(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(ECO_SRAM)/lib/$(ECO_ENGINE_MACRO)_fast_1p32V_m55C.lib
ECO_ENGINE_LEFS     := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(ECO_SRAM)/lef/$(ECO_ENGINE_MACRO).lef
ECO_ENGINE_GDS      := $(ECO_CELL_GDS) $(ECO_SRAM)/gds/$(ECO_ENGINE_MACRO).gds
ECO_ENGINE_BARRED   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_ENGINE_ROUTE_TCL := $(ECO_ROOT)/flow/engine/fastroute.tcl
ECO_ENGINE_TOP_LAYER := Metal5

# Margins as in the repair after routing; the capacitance scale is now
# sign-off's, so setup and hold need little beyond zero. The engine's rows
# have room beside most widened cells, so every unchanged cell is locked in
# legalization (ECO_LEGALIZE_WINDOW, in um).
ECO_ENGINE_SETTINGS := ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
                       ECO_LEGALIZE_WINDOW=0

$(ECO_ENGINE)/eco.sum: $(ECO_KIT_FILES) eco-force | $(ECO_ENGINE_BUILD)/route.def
	$(call content_stamp,$(ECO_ENGINE_FROM) $(ECO_KIT_FILES) $(ECO_SCRIPTS) $(ECO_ENGINE_SCRIPT) $(ECO_ENGINE_SDC) $(ECO_ENGINE_ROUTE_TCL),$(call eco_env,ENGINE) $(ECO_ROUNDS))

$(ECO_ENGINE_FINAL)/bse_engine.def: $(ECO_ENGINE)/eco.sum
	$(call eco_run,ENGINE)

$(ECO_ENGINE_FINAL)/bse_engine.gds: $(ECO_ENGINE_FINAL)/bse_engine.def
	$(call eco_gds,ENGINE)

# Views of the engine after the ECO, one Liberty a corner in a session of
# its own, by the hand-off views' own rules
ECO_VIEWS      := $(ECO_BUILD)/views
eco_views       = $(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/views.mk \
                  VIEWS_BUILD=$(ECO_VIEWS) VIEWS_RULES=$(ECO_RULES) \
                  VIEWS_CELL_LEFS='$(ECO_TECH_LEF) $(ECO_CELL_LEF)' \
                  VIEWS_FINAL_engine=$(ECO_ENGINE_FINAL) VIEWS_FINAL_top=$(ECO_TOP_FINAL) \
                  PNR_THREADS=$(ECO_THREADS) $(1)

eco-engine: $(ECO_ENGINE_FINAL)/bse_engine.gds
	$(call eco_views,views-engine)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The start is the routed top as make top-route builds it. The engines are
# the ECO's own: their abstract, Liberty and GDS.
ECO_TOP             := $(ECO_BUILD)/top
ECO_TOP_STEPS       := $(ECO_TOP)/steps
ECO_TOP_FINAL       := $(ECO_TOP)/final
ECO_TOP_NAME        := bse_top
ECO_TOP_BUILD       ?= $(ECO_ROOT)/build/top
ECO_TOP_FROM        ?= $(ECO_TOP_BUILD)/flow/results/ihp-sg13g2/bse_top/route/6_final.odb
ECO_TOP_ROUTED      ?= $(ECO_TOP_BUILD)/route.def
ECO_TOP_SCRIPT      := $(ECO_FLOW)/top_eco.tcl
ECO_TOP_SDC         := $(ECO_ROOT)/constraints/bse_top.sdc
ECO_TOP_MACRO       := RM_IHPSG13_1P_256x64_c2_bm_bist
ECO_ENGINE_VIEW      = $(ECO_VIEWS)/engine/bse_engine$(1)
ECO_TOP_LIBS_slow   := $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(ECO_SRAM)/lib/$(ECO_TOP_MACRO)_slow_1p08V_125C.lib \
                       $(call ECO_ENGINE_VIEW,_slow_1p08V_125C.lib)
ECO_TOP_LIBS_fast   := $(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(ECO_SRAM)/lib/$(ECO_TOP_MACRO)_fast_1p32V_m55C.lib \
                       $(call ECO_ENGINE_VIEW,_fast_1p32V_m40C.lib)
ECO_TOP_LEFS        := $(ECO_TECH_LEF) $(ECO_CELL_LEF) $(ECO_SRAM)/lef/$(ECO_TOP_MACRO).lef \
                       $(call ECO_ENGINE_VIEW,.lef)
ECO_TOP_GDS         := $(ECO_CELL_GDS) $(ECO_SRAM)/gds/$(ECO_TOP_MACRO).gds $(ECO_ENGINE_FINAL)/bse_engine.gds
ECO_TOP_BARRED      := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_TOP_ROUTE_TCL   := $(ECO_ROOT)/flow/top/fastroute.tcl
ECO_TOP_TOP_LAYER   := TopMetal2

# The top's repair aims close to the limits so that it touches few nets in
# the crowded columns. After the swap, hold at the fast corner is +0.019 ns
# (T11), and a hold margin of 0.05 ns would pad every end in between.
# Unchanged cells within 5 um of a widened cell, in its row and the rows
# beside it, may give way in legalization, because the top's fuller rows
# otherwise send widened cells up to 228 um away (T7).
ECO_TOP_SETTINGS    := ECO_SETUP_MARGIN=0.03 ECO_HOLD_MARGIN=0.01 ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=20 \
                       ECO_LEGALIZE_WINDOW=5 \
                       ECO_ENGINE_LEF=$(call ECO_ENGINE_VIEW,.lef)

$(ECO_TOP)/eco.sum: $(ECO_KIT_FILES) eco-engine eco-force | $(ECO_TOP_ROUTED)
	$(call content_stamp,$(ECO_TOP_FROM) $(ECO_KIT_FILES) $(ECO_SCRIPTS) $(ECO_TOP_SCRIPT) $(ECO_TOP_SDC) $(ECO_TOP_ROUTE_TCL) $(ECO_TOP_LIBS_slow) $(ECO_TOP_LIBS_fast) $(ECO_TOP_LEFS),$(call eco_env,TOP) $(ECO_ROUNDS))

$(ECO_TOP_FINAL)/bse_top.def: $(ECO_TOP)/eco.sum
	$(call eco_run,TOP)

$(ECO_TOP_FINAL)/bse_top.gds: $(ECO_TOP_FINAL)/bse_top.def $(ECO_ENGINE_FINAL)/bse_engine.gds
	$(call eco_gds,TOP)

eco-top: $(ECO_TOP_FINAL)/bse_top.gds
	$(call eco_views,views-top)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, Liberty and SPEF of each corner, netlist and the SDC of each
# mode, from the databases after the ECO
ECO_HANDOFF    := $(ECO_ROOT)/build/handoff

handoff: eco-engine eco-top
	$(foreach level,engine top,rm -rf $(ECO_HANDOFF)/$(level) && mkdir -p $(ECO_HANDOFF)/$(level) && \
	  cp $(ECO_VIEWS)/$(level)/* $(ECO_HANDOFF)/$(level)/ &&) true
	@ls $(ECO_HANDOFF)/engine $(ECO_HANDOFF)/top

# The frozen table of the top's sign-off names each clock-tree buffer that
# the ECO changed, so it follows the layouts. The file is committed, and a
# stale one fails sign-off's frozen check.
.PHONY: eco-frozen
eco-frozen: $(ECO_TOP_FINAL)/bse_top.def $(ECO_ENGINE_FINAL)/bse_engine.def
	python3 $(ECO_ROOT)/scripts/frozen_clock_except.py --start $(ECO_TOP_BUILD)/final/bse_top.def \
	  --result $(ECO_TOP_FINAL)/bse_top.def --start-var '$$top_build/final/bse_top.def' \
	  --level top --out $(ECO_ROOT)/signoff/bse_top_eco_frozen.toml
	python3 $(ECO_ROOT)/scripts/frozen_clock_except.py --start $(ECO_ENGINE_BUILD)/final/bse_engine.def \
	  --result $(ECO_ENGINE_FINAL)/bse_engine.def --start-var 'build/engine/final/bse_engine.def' \
	  --level engine --out $(ECO_ROOT)/signoff/bse_engine_eco_frozen.toml

# ----------------------------------------------------------------------------
# Flat timing and idle power after the ECO
# ----------------------------------------------------------------------------
# Both rules read the ECO's netlists, and flat timing reads the parasitics
# of its views. Idle power reads a netlist and a SPEF under one name, so
# the typical SPEF of each level is linked in beside its netlist.
ECO_FLAT       := $(ECO_BUILD)/flat
ECO_POWER      := $(ECO_BUILD)/power
ECO_POWER_IN   := $(ECO_POWER)/layout

.PHONY: eco-flat-timing eco-idle-power

eco-flat-timing:
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/flat_timing.mk FLAT_BUILD=$(ECO_FLAT) \
	  FLAT_VIEWS=$(ECO_VIEWS) FLAT_TOP_NETLIST=$(ECO_TOP_FINAL)/bse_top.v \
	  FLAT_ENGINE_NETLIST=$(ECO_ENGINE_FINAL)/bse_engine.v PNR_THREADS=$(ECO_THREADS) flat-timing

eco-idle-power:
	mkdir -p $(ECO_POWER_IN)
	ln -sf $(ECO_ENGINE_FINAL)/bse_engine.v $(ECO_POWER_IN)/bse_engine.v
	ln -sf $(ECO_ENGINE_FINAL)/bse_engine_$(ECO_CORNER_typ).spef $(ECO_POWER_IN)/bse_engine.spef
	ln -sf $(ECO_TOP_FINAL)/bse_top.v $(ECO_POWER_IN)/bse_top.v
	ln -sf $(ECO_TOP_FINAL)/bse_top_$(ECO_CORNER_typ).spef $(ECO_POWER_IN)/bse_top.spef
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/idle_power.mk POWER_BUILD=$(ECO_POWER) \
	  POWER_TOP=$(ECO_POWER_IN)/bse_top POWER_ENGINE=$(ECO_POWER_IN)/bse_engine idle-power

# Picture of the post-ECO top, also kept in the documents
.PHONY: eco-top-image
eco-top-image: $(ECO_TOP_FINAL)/route.png

$(ECO_TOP_FINAL)/route.png: $(ECO_TOP_FINAL)/bse_top.gds $(ECO_ROOT)/flow/top/image.tcl
	@mkdir -p $(ECO_ROOT)/doc/img
	IMAGE_LEFS='$(ECO_TOP_LEFS)' IMAGE_DEF=$(ECO_TOP_FINAL)/bse_top.def \
	IMAGE_FILES='$@ 2000 $(ECO_ROOT)/doc/img/top_eco.png 480' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ECO_ROOT)/flow/top/image.tcl > $(ECO_TOP_FINAL)/image.log 2>&1
