# Top level prach_top: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # ceiling: twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"            # the top routes up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]      # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["bin*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # bin streams from the front-end FFT

[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 4.2]              # descriptor stream

[[timing.port]]
name = ["rpt*"]
modes = ["func"]
output_ns = [0.0, 4.5]             # report stream toward the L1 controller

[[goal]]
figure = "bench_max_occasion_cycles"   # FIGURE occasion_cycles: longest interval between occasions, back to back
max = 6400

[[goal]]
figure = "bench_max_latency_cycles"    # FIGURE latency_cycles: last bin to last report word, no occasion ahead
max = 7200

[[goal]]
figure = "die_area_um2"            # near-square outline of the four partitions, 40 um channels and strips: 2,390.88 x 2,392.74 um
max = 5720800
