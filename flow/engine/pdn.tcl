# ============================================================================
# pdn.tcl : engine power grid and SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both join VDD.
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
# Metal1 rails under every row, joined by via stacks to upright TopMetal1
# straps, which are the supply pins of the partition. Horizontal Metal5
# straps across the logic core join the TopMetal1 straps after the grid is
# built (pdn_metal5.tcl). No strap uses Metal2 to Metal4, so those layers stay
# free for signals.
define_pdn_grid -name engine -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid engine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid engine -layer TopMetal1 -width 3.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid engine -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs are turned, so their Metal4 supply pins (VDD!, VDDARRAY! and
# VSS!) run east to west under the upright TopMetal1 straps of the core grid,
# which join them by via stacks. Metal5 over the SRAMs stays free for the
# signals that cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
