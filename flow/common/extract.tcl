# ============================================================================
# extract.tcl : extraction of a routed DEF with the kit's rules
# ============================================================================
# Sign-off extracts with OpenRCX, so the repair after routing reads wires
# extracted the same way, from a DEF of the routed layout.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
