# Bragg-disk strain engine, band engine partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                       # twice the 24,000-cell estimate of one engine

[limits]
ir_drop_pct = 1.5                   # half of the 3% rail budget; the top takes the other half

[routing]
top_layer = "Metal5"                # engine signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # engine grid on Metal5 and TopMetal1

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.4                     # 156.25 MHz at the slow corner
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.19]

# Throughput: one frame per 512 rows of 67 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 34304

# Outline fixed at RTL freeze: 880.32 x 1,436.40 um
[[goal]]
figure = "die_area_um2"
max = 1264492
