# ============================================================================
# kit.mk : late kit release and the banned-cell count
# ============================================================================

KIT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_BUILD    ?= $(KIT_ROOT)/build/kit
KIT_SCRIPT   := $(KIT_ROOT)/scripts/kit_update.py
KIT_SCALE    := 1.10

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBERTY  ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LEF      ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_SETRC    ?= $(KIT_PLATFORM)/setRC.tcl

# The repair after routing and sign-off's extraction read the same rules
KIT_RULES    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

KIT_INPUTS   := $(KIT_SCRIPT) $(KIT_LIBERTY) $(KIT_LEF) $(KIT_RULES) $(KIT_SETRC)
KIT_OUTPUTS  := $(addprefix $(KIT_BUILD)/,dont_use.txt $(notdir $(KIT_LEF)) $(notdir $(KIT_RULES)) setRC.tcl)

.PHONY: kit-update kit-force banned-engine banned-top

kit-update: $(KIT_OUTPUTS)

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------
kit-force:

$(KIT_BUILD)/kit.sum: kit-force
	@mkdir -p $(@D)
	@sha256sum $(KIT_INPUTS) > $@.new
	@echo 'scale $(KIT_SCALE)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
$(KIT_OUTPUTS) &: $(KIT_BUILD)/kit.sum
	python3 $(KIT_SCRIPT) --liberty $(KIT_LIBERTY) --lef $(KIT_LEF) --rules $(KIT_RULES) \
	  --setrc $(KIT_SETRC) --scale $(KIT_SCALE) --out $(KIT_BUILD)

# ----------------------------------------------------------------------------
# Banned cells in the final netlists
# ----------------------------------------------------------------------------
BANNED_ENGINE_NETLIST ?= $(KIT_ROOT)/build/engine/final/bse_engine.v
BANNED_TOP_NETLIST    ?= $(KIT_ROOT)/build/top/final/bse_top.v

banned-engine: $(KIT_BUILD)/dont_use.txt
	python3 $(KIT_ROOT)/scripts/banned_cells.py --dont-use $< $(BANNED_ENGINE_NETLIST)

banned-top: $(KIT_BUILD)/dont_use.txt
	python3 $(KIT_ROOT)/scripts/banned_cells.py --dont-use $< $(BANNED_TOP_NETLIST)
