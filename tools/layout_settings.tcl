# ============================================================================
# layout_settings.tcl : layout tool settings kept in the top's database
# ============================================================================
# The layout tool prices 1% of period at 1.2 to 3% of cell area by default
# and stops setup repair where a step costs more. The top has room (40% of
# its core is free after routing), and its repair after routing stopped a
# near miss for area, so period is priced at 20% of area there.
set_opt_config -area_per_period 20
