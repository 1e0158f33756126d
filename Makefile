# ============================================================================
# Makefile : build, test and sign-off of the strain engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       ?= build
THREADS     ?= 4

.PHONY: all test ci lint bench bench-engine bench-top lock early signoff views clean

all: test

# ----------------------------------------------------------------------------
# Tool bindings and flow stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include flow/engine/engine.mk
include flow/top/top.mk
include tools/equiv.mk
include flow/flat_timing.mk
include flow/idle_power.mk
include flow/views.mk
include flow/layout_checks.mk
include flow/kit.mk
include flow/eco/eco.mk

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
LINT_RTL    ?= rtl
RTL_PKG     := $(LINT_RTL)/bse_pkg.sv
RTL_LIB     := $(sort $(wildcard $(LINT_RTL)/lib/*.sv))
RTL_ENGINE  := $(sort $(wildcard $(LINT_RTL)/engine/*.sv))
RTL_TOP     := $(sort $(wildcard $(LINT_RTL)/top/*.sv))

# The kit's models are read as libraries and waived in rtl/lint.vlt. The cell
# library declares its own timescale, so the other files take the benches' one.
LINT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LINT_2P     := -v $(LINT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               -v $(LINT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
LINT_1P     := -v $(LINT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               -v $(LINT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
LINT_GATE   := -v $(LINT_CELLS)/sg13g2_stdcell.v -v $(LINT_CELLS)/sg13g2_udp.v
LINT        := verilator --lint-only -Wall --timescale 1ns/1ps rtl/lint.vlt

lint:
	$(LINT) --top-module bse_engine $(RTL_PKG) $(RTL_LIB) $(RTL_ENGINE) $(LINT_2P)
	$(LINT) --top-module bse_top $(RTL_PKG) $(RTL_LIB) $(RTL_ENGINE) $(RTL_TOP) \
	  $(LINT_2P) $(LINT_1P) $(LINT_GATE)

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
bench-engine:
	bash tests/run_engine_bench.sh

bench-top:
	bash tests/run_top_bench.sh

bench: bench-engine bench-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lock:
	signoff lock

# Both levels from the sources to GDS, the whole sign-off of each and the
# project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Sign-off groups that need only the sources
signoff-function:
	signoff run signoff/bse_engine.toml --only lock,design,bench
	signoff run signoff/bse_top.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
