# ============================================================================
# bse_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bse_top.limits.toml"
design  = "designs/bse_top.json"

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/top/synth/bse_top.v"
def   = "build/top/final/bse_top.def"
gds   = "build/top/final/bse_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bse_engine"
lef  = "build/top/engine_views/bse_engine.lef"
gds  = "build/engine/final/bse_engine.gds"
lib  = { slow = "build/top/engine_views/bse_engine_slow.lib", typical = "build/top/engine_views/bse_engine_typ.lib", fast = "build/top/engine_views/bse_engine_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bse_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bse_top.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------
# The chains are idle in func (scan_en held at 0), but their ports keep a
# delay of 0.1 ns outside, so that no path from them goes untimed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
