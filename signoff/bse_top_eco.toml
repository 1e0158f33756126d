# ============================================================================
# bse_top_eco.toml : sign-off of the top level after the kit update
# ============================================================================

include = "signoff/bse_top.limits.toml"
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
# The kit bars sg13g2_buf_1, so the 14 clock-tree buffers of that cell
# become sg13g2_buf_2 (swapped). In legalization 66 other clock-tree
# buffers give way to a widened neighbour (moved). The 80 buffers move by
# 2.7 um on average and 22.7 um at most, and every one keeps its input net
# and its sinks. Placement is left out of the kinds because the swap moves
# 10,196 cells, and the goals bound the change.
[frozen]
start  = "$top_build/final/bse_top.def"
keep   = ["logic", "pins", "outline", "clock_tree"]
except = [
            # swapped
            "clkbuf_1_0_0__00670_", "clkbuf_1_0_0__00672_",
            "clkbuf_2_0_0__00672_", "clkbuf_3_0_0__00671_",
            "clkbuf_3_0_0__00673_", "clkbuf_4_2__f__00670_",
            "clkbuf_5_0__f__00673_", "clkbuf_leaf_14_clk",
            "clkbuf_leaf_18__00671_", "clkbuf_leaf_200_clk",
            "clkbuf_leaf_205__00669_", "clkbuf_leaf_26__00672_",
            "clkbuf_leaf_31__00668_", "clkbuf_leaf_7__00667_",
            # moved
            "clkbuf_2_1_0__00669_", "clkbuf_2_1_0__00674_",
            "clkbuf_4_2_0__00672_", "clkbuf_5_17__f__00674_",
            "clkbuf_6_10__f__00669_", "clkbuf_6_32__f__00669_",
            "clkbuf_6_43__f__00669_", "clkbuf_8_4__f_clk",
            "clkbuf_leaf_101__00668_", "clkbuf_leaf_101_clk",
            "clkbuf_leaf_104__00668_", "clkbuf_leaf_10__00673_",
            "clkbuf_leaf_112__00674_", "clkbuf_leaf_116__00669_",
            "clkbuf_leaf_121__00669_", "clkbuf_leaf_122__00668_",
            "clkbuf_leaf_126_clk", "clkbuf_leaf_127__00669_",
            "clkbuf_leaf_133__00668_", "clkbuf_leaf_136__00674_",
            "clkbuf_leaf_137__00674_", "clkbuf_leaf_142__00674_",
            "clkbuf_leaf_14__00667_", "clkbuf_leaf_14__00671_",
            "clkbuf_leaf_154__00674_", "clkbuf_leaf_163__00674_",
            "clkbuf_leaf_164__00674_", "clkbuf_leaf_176__00674_",
            "clkbuf_leaf_179__00669_", "clkbuf_leaf_180_clk",
            "clkbuf_leaf_184__00674_", "clkbuf_leaf_186_clk",
            "clkbuf_leaf_21__00672_", "clkbuf_leaf_22__00672_",
            "clkbuf_leaf_249__00669_", "clkbuf_leaf_251__00669_",
            "clkbuf_leaf_269__00669_", "clkbuf_leaf_277__00669_",
            "clkbuf_leaf_289__00669_", "clkbuf_leaf_301__00669_",
            "clkbuf_leaf_324__00669_", "clkbuf_leaf_329__00669_",
            "clkbuf_leaf_33__00674_", "clkbuf_leaf_341__00669_",
            "clkbuf_leaf_343__00669_", "clkbuf_leaf_348__00669_",
            "clkbuf_leaf_42__00674_", "clkbuf_leaf_4__00673_",
            "clkbuf_leaf_50_clk", "clkbuf_leaf_5_ring_clk",
            "clkbuf_leaf_60__00669_", "clkbuf_leaf_60__00674_",
            "clkbuf_leaf_60_clk", "clkbuf_leaf_65__00674_",
            "clkbuf_leaf_6__00667_", "clkbuf_leaf_6__00673_",
            "clkbuf_leaf_70__00674_", "clkbuf_leaf_76__00674_",
            "clkbuf_leaf_83__00674_", "clkbuf_leaf_88__00668_",
            "clkbuf_leaf_89__00668_", "clkbuf_leaf_8_clk",
            "clkbuf_leaf_93__00674_", "clkbuf_leaf_94__00674_",
            "clkbuf_leaf_96_clk", "clkbuf_leaf_99__00668_"
]
reason = "the 14 sg13g2_buf_1 clock-tree buffers are barred by the kit update and become sg13g2_buf_2; these and 66 others move by up to 22.7 um in legalization, on the same nets and sinks"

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
