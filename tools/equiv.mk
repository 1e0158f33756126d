# ============================================================================
# equiv.mk : equivalence of the laid-out netlists with the RTL
# ============================================================================

EQUIV_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(EQUIV_ROOT)/tools/tools.mk

EQUIV_DIR      := $(EQUIV_ROOT)/tools/equiv
EQUIV_BUILD    ?= $(EQUIV_ROOT)/build/equiv
PROVER         ?= eqcheck
PROVER_THREADS ?= 4
PROVER_WALL_S  ?= 1800

EQUIV_KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EQUIV_CELLS    := $(EQUIV_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: equiv equiv-engine equiv-top

equiv: equiv-engine equiv-top

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Until routing, the repaired placement is proved. Point EQUIV_ENGINE_NETLIST
# and EQUIV_TOP_NETLIST at the routed netlists once they exist.
EQUIV_ENGINE_DATABASE ?= $(EQUIV_ROOT)/build/engine/place_repaired.odb
EQUIV_TOP_DATABASE    ?= $(EQUIV_ROOT)/build/top/place_repaired.odb
EQUIV_ENGINE_NETLIST  ?= $(EQUIV_BUILD)/engine/place/bse_engine.v
EQUIV_TOP_NETLIST     ?= $(EQUIV_BUILD)/top/place/bse_top.v

# $(call layout_verilog,DATABASE,NETLIST)
layout_verilog = VERILOG_FROM=$(1) VERILOG_TO=$(2) $(PNR_EXE) -exit -no_init \
                 $(EQUIV_DIR)/odb_to_verilog.tcl > $(2).log 2>&1

$(EQUIV_BUILD)/engine/place/bse_engine.v: $(EQUIV_ENGINE_DATABASE)
	@mkdir -p $(@D)
	$(call layout_verilog,$<,$@)

$(EQUIV_BUILD)/top/place/bse_top.v: $(EQUIV_TOP_DATABASE)
	@mkdir -p $(@D)
	$(call layout_verilog,$<,$@)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# $(call prove,DESIGN,NETLIST,WORK,LIBS,OPTIONS)
prove = python3 -B $(EQUIV_DIR)/prove.py --design $(EQUIV_ROOT)/designs/$(1).json \
        --claim $(EQUIV_DIR)/$(1).yaml --netlist $(2) --work $(3) \
        $(addprefix --lib ,$(4)) --remove-port scan_out $(5) \
        --threads $(PROVER_THREADS) --wall $(PROVER_WALL_S) \
        --synth $(SYNTH) --prover $(PROVER)

# The engine with its SRAMs compared at their pins
equiv-engine: $(EQUIV_ENGINE_NETLIST)
	$(call prove,bse_engine,$<,$(EQUIV_BUILD)/engine,$(EQUIV_CELLS) \
	  $(EQUIV_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)

# The top with its SRAMs and the four engines compared at their pins
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call prove,bse_top,$<,$(EQUIV_BUILD)/top,$(EQUIV_CELLS) \
	  $(EQUIV_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib,--blackbox bse_engine)
