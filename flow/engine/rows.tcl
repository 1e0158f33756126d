# ============================================================================
# rows.tcl : placement rows cut clear of the SRAMs
# ============================================================================
# Rows end 2.5 um short of every SRAM, so that fill cells leave the PWell
# between their NWell and the SRAM's wider than the 1.8 um of rule NW.b1.
# Rows flush with an SRAM's east edge broke it 372 times.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5
