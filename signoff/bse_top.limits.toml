# Bragg-disk strain engine, top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                       # twice the top's own 26,000-cell estimate

[limits]
ir_drop_pct = 1.5                   # half of the 3% rail budget; each engine takes the other half

[routing]
top_layer = "TopMetal2"             # the top uses Metal1 through TopMetal2

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.4                     # 156.25 MHz at the slow corner
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                    # configuration ring, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.19]

# Port budgets by interface
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 2.6]               # the pixel readout abuts the block
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 2.9]               # the result link crosses to the serializer
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]              # tester interface at the 25 MHz shift clock
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["res_*"]
load_ff = 50                        # link wire toward the serializer

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one frame per 512 rows of 67 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 34304

# Outline fixed at RTL freeze: 3,702.72 x 1,886.22 um, inside the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 6984145
