# ============================================================================
# pdn.tcl : top power grid over the engines and banks
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The banks' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails under every row of the strip and the north region, joined by
# via stacks to upright TopMetal1 straps outside the engines. Horizontal
# TopMetal2 straps run over the whole die, engines included, and end on the
# west and east edges, where the block is fed. They are 10 um wide on a
# 60 um pitch for each rail.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 3.2  -pitch 40.0 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# An engine's supply pins are its own TopMetal1 straps. The top adds no
# strap of its own over an engine and only drops TopVia2 where its TopMetal2
# straps cross them.
define_pdn_grid -name engine -macro -cells {bse_engine} -voltage_domains CORE
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Horizontal Metal5 straps cross the upright Metal4 supply pins of each bank
# (VDD!, VDDARRAY! and VSS!) and reach up to the TopMetal1 straps. The offset
# keeps every strap clear of the ends of the VDD! and VDDARRAY! pins, where a
# strap that only grazes a pin gets no via.
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 3.0 -pitch 16.0 -offset 2.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
