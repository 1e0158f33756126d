# ============================================================================
# views.tcl : engine abstract and timing view of one corner
# ============================================================================

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)

# ----------------------------------------------------------------------------
# Parasitics by stage of the engine database
# ----------------------------------------------------------------------------
set stage $::env(VIEW_STAGE)
if {$stage in {cts route}} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "route"} {
  extract_parasitics -for_timing -ext_model_file $::env(VIEW_EXTRACTION_RULES)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Only one corner's libraries are loaded in this session, because with
# several loaded every view takes the slow clock-to-output.
write_timing_model -library_name bse_engine_$::env(VIEW_CORNER) -cell_name bse_engine \
  $::env(VIEW_LIBERTY)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
