# ============================================================================
# top_eco.tcl : kit-update ECO step of the top level
# ============================================================================

source [file join [file dirname [info script]] eco_steps.tcl]

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------
# The database holds the engine's abstract of its own routing. The ECO's
# abstract has the same outline, pins and obstructions but new antenna
# figures, so it is read as a library of its own and the engines take it.
set abstract [file join $eco_out bse_engine_eco.lef]
file copy -force $::env(ECO_ENGINE_LEF) $abstract
read_lef -library $abstract
set engine_lib [[ord::get_db] findLib bse_engine_eco]
if {$engine_lib eq "NULL"} {
  error "eco: $abstract was not read as a library"
}
set engine_master [$engine_lib findMaster bse_engine]
set engines 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bse_engine" && [$master getLib] ne $engine_lib} {
    if {![$inst swapMaster $engine_master]} {
      error "eco: [$inst getName] does not take the new engine abstract"
    }
    incr engines
  }
}
puts "eco: $engines engines on the abstract of $::env(ECO_ENGINE_LEF)"

# ----------------------------------------------------------------------------
# Routing of a repair round
# ----------------------------------------------------------------------------
# The swap leaves the global route over its adjusted capacity in the
# crowded columns. In a repair round the incremental route then spent its
# default 50 passes on that overflow, took up the wires of 275 untouched
# nets around it (T7), and detailed routing did not close. The passes are
# limited so that the round routes little beyond its own nets.
if {$::env(ECO_STEP) eq "repair"} {
  set eco_route_args {-congestion_iterations 3}
}

run_step $::env(ECO_STEP)
