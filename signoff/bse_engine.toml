# ============================================================================
# bse_engine.toml : sign-off configuration of the band engine
# ============================================================================

include = "signoff/bse_engine.limits.toml"
design  = "designs/bse_engine.json"

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/engine/synth/bse_engine.v"
def   = "build/engine/final/bse_engine.def"
gds   = "build/engine/final/bse_engine.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bse_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bse_engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Both sides of every engine port are registered, and the top keeps at least
# 60% of the period on its side (specification, section 7.6).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.84]
output_ns = [0.0, 3.84]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
