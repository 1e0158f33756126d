# ============================================================================
# tools.mk : how synthesis and layout tools are called
# ============================================================================

ifndef TOOLS_DIR
TOOLS_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium
SYNTH_SDC_DIR ?= /opt/signoff

# $(call synthesize,TOP,NETLIST,SOURCES,SDC,LIBS,LEFS,DONT_USE,LOG)
# Libraries are listed standard cells first, macros last.
synthesize = SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_SOURCES='$(3)' \
             SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' \
             SYNTH_DONT_USE='$(7)' SYNTH_THREADS='$(SYNTH_THREADS)' \
             SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
             SYNTH_GATE_BITS='$(SYNTH_GATE_BITS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
             $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(8) 2>&1

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_THREADS   ?= 4
FLOW_YOSYS    ?= $(shell command -v yosys)

# $(call layout,CONFIG,WORK,NETLIST,STEPS)
# The flow's own synthesis step only copies the given netlist.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(1) WORK_HOME=$(2) SYNTH_NETLIST_FILES=$(3) \
         OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(FLOW_YOSYS) \
         NUM_CORES=$(PNR_THREADS) $(4)

# $(call layout_def,DATABASE,DEF)
# The open tools can't read the layout tool's database, so it is passed on
# as DEF.
layout_def = DEF_FROM=$(1) DEF_TO=$(2) $(PNR_EXE) -exit -no_init \
             $(TOOLS_DIR)/odb_to_def.tcl

endif
