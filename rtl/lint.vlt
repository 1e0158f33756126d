// ============================================================================
// lint.vlt : lint waivers of the RTL and kit models
// ============================================================================

`verilator_config

// ----------------------------------------------------------------------------
// Project RTL
// ----------------------------------------------------------------------------
// the package holds widths of both levels and of the result word, some unused
lint_off -rule UNUSEDPARAM -file "*/bse_pkg.sv"
// the port B input latches assign with <=, harmless as none reads another
lint_off -rule COMBDLY     -file "*/bse_sram_2p.sv"

// ----------------------------------------------------------------------------
// SRAM models of the kit
// ----------------------------------------------------------------------------
// lint skips specify blocks (matched by text, as the 2P file lacks a final newline)
lint_off -rule SPECIFYIGN   -file "*/RM_IHPSG13_*_c2_bm_bist.v" -match "*specify*"
// the notifier and access flags serve only the timing checks
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_*_c2_bm_bist.v" -match "*notifier*"
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_*_c2_bm_bist.v" -match "*_ACCESS*"
// the two-port wrapper ends without a newline
lint_off -rule EOFNEWLINE   -file "*/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
// the access time stamps are set with blocking assignments
lint_off -rule BLKSEQ       -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
// the error injection parameters stay at their defaults
lint_off -rule UNUSEDPARAM  -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -match "*P_*ERROR*"
// the error pattern, a 32-bit parameter, is set from a 40-bit constant
lint_off -rule WIDTHTRUNC   -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -match "*P_ERROR_PATTERN*"
// the ideal cores ignore the delay select and never read their time stamps
lint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_?P_core_behavioral_bm_bist*.v"

// ----------------------------------------------------------------------------
// Standard cells of the kit
// ----------------------------------------------------------------------------
// lint skips specify blocks
lint_off -rule SPECIFYIGN   -file "*/sg13g2_stdcell.v"
// the notifier is driven only by the timing checks
lint_off -rule UNDRIVEN     -file "*/sg13g2_stdcell.v" -match "*notifier*"
// the latch primitive is modelled with blocking assignments
lint_off -rule BLKSEQ       -file "*/sg13g2_udp.v"
