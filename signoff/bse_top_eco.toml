# ============================================================================
# bse_top_eco.toml : sign-off of the top level after the kit update
# ============================================================================

include = ["signoff/bse_top.limits.toml", "signoff/bse_top_eco_frozen.toml"]
design  = "designs/bse_top.json"

# The routed top that the ECO starts from, and the ECO's layout
[vars]
top_build = "build/top"
layout    = "build/eco/top/final"

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
# The synthesized netlist is the frozen top's own: the ECO changes sizes
# and buffers only. The engines are the engine ECO's, with the views that
# the top ECO read.
[files]
synth = "$top_build/synth/bse_top.v"
def   = "$layout/bse_top.def"
gds   = "$layout/bse_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name   = "bse_engine"
lef    = "build/eco/views/engine/bse_engine.lef"
gds    = "build/eco/engine/final/bse_engine.gds"
lib    = { slow = "build/eco/views/engine/bse_engine_slow_1p08V_125C.lib", typical = "build/eco/views/engine/bse_engine_typ_1p20V_25C.lib", fast = "build/eco/views/engine/bse_engine_fast_1p32V_m40C.lib" }
report = "build/signoff/bse_engine_eco/report.json"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# Metal1 to Metal5 capacitance is 10% higher in the technology LEF and in
# the extraction rules of the late release (make kit-update).
[platform]
lef = ["build/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx  = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx  = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx  = "build/kit/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The [frozen] table lists the clock-tree buffers that the ECO changed, and
# is generated from the layouts (make eco-frozen) into
# signoff/bse_top_eco_frozen.toml.

[[goal]]
figure = "cells_moved"
max    = 10500

[[goal]]
figure = "nets_rerouted"
max    = 29000

[[goal]]
figure = "cells_added"
max    = 100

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

# The update handshake between the ring and the core (specification 4.7):
# request and acknowledge each enter a two-flop synchronizer, and the data
# they hand over is held still while the other side loads it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.request", "u_cfg_ring.acknowledge"]
reason = "four-phase update request and acknowledge between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.ring"]
to     = ["u_cfg_ring.pending_set"]
reason = "the shadow stops shifting when the request rises and is copied into the pending set after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.snapshot"]
to     = ["u_cfg_ring.ring"]
reason = "the snapshot is written with the acknowledge and loaded into the ring after the acknowledge's synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The scan stitch puts a lockup latch where a chain passes from one root
# gate's branch of clk to another's, so that shift hold holds across the
# skew between the branches.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clock-gate branches that one scan chain passes through"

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

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The top is fed at the west and east ends of its TopMetal2 straps, and each
# engine where those straps cross its TopMetal1 straps (specification 7.5).
[power]
# Generated by scripts/feed_points.py --level top from the routed DEFs
sources.VDD = [["TopMetal2", 5.00, 1853.78], ["TopMetal2", 3697.72, 1853.78], ["TopMetal2", 5.00, 1793.78], ["TopMetal2", 3697.72, 1793.78], ["TopMetal2", 5.00, 1733.78], ["TopMetal2", 3697.72, 1733.78], ["TopMetal2", 5.00, 1673.78], ["TopMetal2", 3697.72, 1673.78], ["TopMetal2", 5.00, 1613.78], ["TopMetal2", 3697.72, 1613.78], ["TopMetal2", 5.00, 1553.78], ["TopMetal2", 3697.72, 1553.78], ["TopMetal2", 5.00, 1493.78], ["TopMetal2", 3697.72, 1493.78], ["TopMetal2", 5.00, 1433.78], ["TopMetal2", 3697.72, 1433.78], ["TopMetal2", 5.00, 1373.78], ["TopMetal2", 3697.72, 1373.78], ["TopMetal2", 5.00, 1313.78], ["TopMetal2", 3697.72, 1313.78], ["TopMetal2", 5.00, 1253.78], ["TopMetal2", 3697.72, 1253.78], ["TopMetal2", 5.00, 1193.78], ["TopMetal2", 3697.72, 1193.78], ["TopMetal2", 5.00, 1133.78], ["TopMetal2", 3697.72, 1133.78], ["TopMetal2", 5.00, 1073.78], ["TopMetal2", 3697.72, 1073.78], ["TopMetal2", 5.00, 1013.78], ["TopMetal2", 3697.72, 1013.78], ["TopMetal2", 5.00, 953.78], ["TopMetal2", 3697.72, 953.78], ["TopMetal2", 5.00, 893.78], ["TopMetal2", 3697.72, 893.78], ["TopMetal2", 5.00, 833.78], ["TopMetal2", 3697.72, 833.78], ["TopMetal2", 5.00, 773.78], ["TopMetal2", 3697.72, 773.78], ["TopMetal2", 5.00, 713.78], ["TopMetal2", 3697.72, 713.78], ["TopMetal2", 5.00, 653.78], ["TopMetal2", 3697.72, 653.78], ["TopMetal2", 5.00, 593.78], ["TopMetal2", 3697.72, 593.78], ["TopMetal2", 5.00, 533.78], ["TopMetal2", 3697.72, 533.78], ["TopMetal2", 5.00, 473.78], ["TopMetal2", 3697.72, 473.78], ["TopMetal2", 5.00, 413.78], ["TopMetal2", 3697.72, 413.78], ["TopMetal2", 5.00, 353.78], ["TopMetal2", 3697.72, 353.78], ["TopMetal2", 5.00, 293.78], ["TopMetal2", 3697.72, 293.78], ["TopMetal2", 5.00, 233.78], ["TopMetal2", 3697.72, 233.78], ["TopMetal2", 5.00, 173.78], ["TopMetal2", 3697.72, 173.78], ["TopMetal2", 5.00, 113.78], ["TopMetal2", 3697.72, 113.78], ["TopMetal2", 5.00, 53.78], ["TopMetal2", 3697.72, 53.78]]
sources.VSS = [["TopMetal2", 5.00, 1823.78], ["TopMetal2", 3697.72, 1823.78], ["TopMetal2", 5.00, 1763.78], ["TopMetal2", 3697.72, 1763.78], ["TopMetal2", 5.00, 1703.78], ["TopMetal2", 3697.72, 1703.78], ["TopMetal2", 5.00, 1643.78], ["TopMetal2", 3697.72, 1643.78], ["TopMetal2", 5.00, 1583.78], ["TopMetal2", 3697.72, 1583.78], ["TopMetal2", 5.00, 1523.78], ["TopMetal2", 3697.72, 1523.78], ["TopMetal2", 5.00, 1463.78], ["TopMetal2", 3697.72, 1463.78], ["TopMetal2", 5.00, 1403.78], ["TopMetal2", 3697.72, 1403.78], ["TopMetal2", 5.00, 1343.78], ["TopMetal2", 3697.72, 1343.78], ["TopMetal2", 5.00, 1283.78], ["TopMetal2", 3697.72, 1283.78], ["TopMetal2", 5.00, 1223.78], ["TopMetal2", 3697.72, 1223.78], ["TopMetal2", 5.00, 1163.78], ["TopMetal2", 3697.72, 1163.78], ["TopMetal2", 5.00, 1103.78], ["TopMetal2", 3697.72, 1103.78], ["TopMetal2", 5.00, 1043.78], ["TopMetal2", 3697.72, 1043.78], ["TopMetal2", 5.00, 983.78], ["TopMetal2", 3697.72, 983.78], ["TopMetal2", 5.00, 923.78], ["TopMetal2", 3697.72, 923.78], ["TopMetal2", 5.00, 863.78], ["TopMetal2", 3697.72, 863.78], ["TopMetal2", 5.00, 803.78], ["TopMetal2", 3697.72, 803.78], ["TopMetal2", 5.00, 743.78], ["TopMetal2", 3697.72, 743.78], ["TopMetal2", 5.00, 683.78], ["TopMetal2", 3697.72, 683.78], ["TopMetal2", 5.00, 623.78], ["TopMetal2", 3697.72, 623.78], ["TopMetal2", 5.00, 563.78], ["TopMetal2", 3697.72, 563.78], ["TopMetal2", 5.00, 503.78], ["TopMetal2", 3697.72, 503.78], ["TopMetal2", 5.00, 443.78], ["TopMetal2", 3697.72, 443.78], ["TopMetal2", 5.00, 383.78], ["TopMetal2", 3697.72, 383.78], ["TopMetal2", 5.00, 323.78], ["TopMetal2", 3697.72, 323.78], ["TopMetal2", 5.00, 263.78], ["TopMetal2", 3697.72, 263.78], ["TopMetal2", 5.00, 203.78], ["TopMetal2", 3697.72, 203.78], ["TopMetal2", 5.00, 143.78], ["TopMetal2", 3697.72, 143.78], ["TopMetal2", 5.00, 83.78], ["TopMetal2", 3697.72, 83.78], ["TopMetal2", 5.00, 23.78], ["TopMetal2", 3697.72, 23.78]]
