# ============================================================================
# engine_eco.tcl : kit-update ECO step of the band engine
# ============================================================================

source [file join [file dirname [info script]] eco_steps.tcl]

run_step $::env(ECO_STEP)
