# ============================================================================
# top.mk : layout tool calls of the top-level flow
# ============================================================================

# ----------------------------------------------------------------------------
# Scripts in the layout tool
# ----------------------------------------------------------------------------
# $(call layout_script,SCRIPT,LOG)
# Runs a script of OpenROAD commands in the layout tool, which also reads the
# engine's database.
layout_script = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1
