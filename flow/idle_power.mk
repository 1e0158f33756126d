# ============================================================================
# idle_power.mk : idle against full-load power of the routed block
# ============================================================================

POWER_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(POWER_ROOT)/tools/tools.mk
include $(POWER_ROOT)/tools/top.mk

POWER_BUILD         ?= $(POWER_ROOT)/build/power
POWER_RUN           ?= $(POWER_BUILD)/workload
POWER_ANALYSIS      ?= $(POWER_RUN)
POWER_PLUSARGS      ?=
POWER_LIMIT         ?= 0.15
POWER_MIN_REGISTERS ?= 0.8
POWER_THREADS       ?= 4

POWER_KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_TOP      ?= $(POWER_ROOT)/build/top/final/bse_top
POWER_ENGINE   ?= $(POWER_ROOT)/build/engine/final/bse_engine
POWER_LIBS     := $(POWER_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(POWER_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(POWER_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: idle-power power-force

idle-power: $(POWER_ANALYSIS)/idle_power.rpt

power-force:

ifndef content_stamp
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef
endif

# ----------------------------------------------------------------------------
# Workload bench with activity dumps
# ----------------------------------------------------------------------------
# Two builds of one bench: the first writes SAIF for the windows, the second
# a VCD header, which alone gives the declared range of every vector.
POWER_SOURCES  := $(POWER_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(POWER_SRAM)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(POWER_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(POWER_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(POWER_ROOT)/tb/cells/sg13g2_slgcp_1.v \
                  $(POWER_ROOT)/rtl/bse_pkg.sv \
                  $(sort $(wildcard $(POWER_ROOT)/rtl/lib/*.sv)) \
                  $(sort $(wildcard $(POWER_ROOT)/rtl/engine/*.sv)) \
                  $(sort $(wildcard $(POWER_ROOT)/rtl/top/*.sv)) \
                  $(POWER_ROOT)/model/bse_model_pkg.sv \
                  $(POWER_ROOT)/tb/bse_top_tb_pkg.sv \
                  $(POWER_ROOT)/tb/bse_top_tb.sv \
                  $(POWER_ROOT)/tb/power/bse_power_tb.sv
POWER_VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) \
                  --top-module bse_power_tb +define+FUNCTIONAL --trace-underscore \
                  --trace-max-array 4096 --trace-max-width 4096
POWER_BENCH    := $(POWER_BUILD)/activity/bse_power_tb
POWER_HEADER   := $(POWER_BUILD)/values/bse_power_tb
POWER_ARGS     := +test=workload +seed=1 +period_ns=6.4

$(POWER_BUILD)/bench.sum: power-force
	$(call content_stamp,$(POWER_SOURCES),$(POWER_VERILATE))

# Verilator's own make must not take the options of this one.
$(POWER_BENCH) $(POWER_HEADER) &: $(POWER_BUILD)/bench.sum
	MAKEFLAGS= $(POWER_VERILATE) --trace-saif $(POWER_SOURCES) --Mdir $(POWER_BUILD)/activity \
	  -o bse_power_tb > $(POWER_BUILD)/activity.log 2>&1 || { tail -n 20 $(POWER_BUILD)/activity.log; exit 1; }
	MAKEFLAGS= $(POWER_VERILATE) --trace-vcd $(POWER_SOURCES) --Mdir $(POWER_BUILD)/values \
	  -o bse_power_tb > $(POWER_BUILD)/values.log 2>&1 || { tail -n 20 $(POWER_BUILD)/values.log; exit 1; }

$(POWER_BUILD)/declarations.vcd: $(POWER_HEADER)
	$(POWER_HEADER) $(POWER_ARGS) +dump=$@ +stop_ns=1 > $(POWER_BUILD)/declarations.log 2>&1
	grep -q '^STOP' $(POWER_BUILD)/declarations.log

# ----------------------------------------------------------------------------
# Runs: the whole workload, then one stopped at each other window end
# ----------------------------------------------------------------------------
# The whole run must pass the bench's own checks. It ends at the end of the
# idle window and prints the window ends as FIGURE lines.
$(POWER_RUN)/run.sum: $(POWER_BENCH) power-force
	$(call content_stamp,$(POWER_BENCH),$(POWER_ARGS) $(POWER_PLUSARGS))

$(POWER_RUN)/idle_end.saif $(POWER_RUN)/windows.txt &: $(POWER_RUN)/run.sum
	$(POWER_BENCH) $(POWER_ARGS) $(POWER_PLUSARGS) +dump=$(POWER_RUN)/idle_end.saif.new \
	  > $(POWER_RUN)/idle_end.log 2>&1 || true
	grep -q '^BENCH PASS' $(POWER_RUN)/idle_end.log || { tail -n 20 $(POWER_RUN)/idle_end.log; echo "workload run failed"; exit 1; }
	awk '$$1 == "FIGURE" && $$2 ~ /^(load|idle)_(start|end)_ns$$/ { sub(/_ns$$/, "", $$2); print $$2, $$3 }' \
	  $(POWER_RUN)/idle_end.log > $(POWER_RUN)/windows.txt
	test $$(wc -l < $(POWER_RUN)/windows.txt) -eq 4 || { echo "workload run printed no window ends"; exit 1; }
	mv -f $(POWER_RUN)/idle_end.saif.new $(POWER_RUN)/idle_end.saif

$(POWER_RUN)/load_start.saif $(POWER_RUN)/load_end.saif $(POWER_RUN)/idle_start.saif: $(POWER_RUN)/%.saif: $(POWER_RUN)/windows.txt
	stop=$$(awk '$$1 == "$*" { print $$2 }' $<) && test -n "$$stop" && \
	$(POWER_BENCH) $(POWER_ARGS) $(POWER_PLUSARGS) +dump=$@.new +stop_ns=$$stop > $(POWER_RUN)/$*.log 2>&1 || true
	grep -q '^STOP' $(POWER_RUN)/$*.log || { tail -n 20 $(POWER_RUN)/$*.log; echo "run to $* failed"; exit 1; }
	mv -f $@.new $@

# ----------------------------------------------------------------------------
# Power of both windows
# ----------------------------------------------------------------------------
# Always run, as it checks the routed netlists of the moment.
POWER_DUMPS    := $(foreach end,load_start load_end idle_start idle_end,$(end) $(POWER_RUN)/$(end).saif)

$(POWER_ANALYSIS)/idle_power.rpt: $(POWER_BUILD)/declarations.vcd $(filter %.saif,$(POWER_DUMPS)) $(POWER_ROOT)/flow/idle_power.tcl power-force
	@mkdir -p $(@D)
	POWER_LIBS='$(POWER_LIBS)' POWER_NETLISTS='$(POWER_ENGINE).v $(POWER_TOP).v' \
	POWER_TOP_SPEF=$(POWER_TOP).spef POWER_ENGINE_SPEF=$(POWER_ENGINE).spef \
	POWER_SDC=$(POWER_ROOT)/constraints/bse_top.sdc SIGNOFF_MODE=func \
	POWER_SCOPE=bse_power_tb/bench/dut POWER_DECLARATIONS=$(POWER_BUILD)/declarations.vcd \
	POWER_DUMPS='$(POWER_DUMPS)' POWER_WINDOWS="$$(cat $(POWER_RUN)/windows.txt)" \
	POWER_OUT=$(@D) POWER_LIMIT=$(POWER_LIMIT) POWER_MIN_REGISTERS=$(POWER_MIN_REGISTERS) \
	$(call layout_script,$(POWER_ROOT)/flow/idle_power.tcl,$@) || { \
	  if grep -q '^Summary' $@; then sed -n '/^Summary/,$$p' $@; else tail -n 30 $@; fi; exit 1; }
	@sed -n '/^Summary/,$$p' $@
