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
RTL_PKG     := rtl/bse_pkg.sv
RTL_LIB     := $(sort $(wildcard rtl/lib/*.sv))
RTL_ENGINE  := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bse_engine \
	  $(RTL_PKG) $(RTL_LIB) $(RTL_ENGINE) -Wno-MODMISSING --bbox-unsup
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bse_top \
	  $(RTL_PKG) $(RTL_LIB) $(RTL_ENGINE) $(RTL_TOP)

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
