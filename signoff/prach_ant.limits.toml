# Antenna partition prach_ant: the specification's limits.
# Port budgets of the partition are set by the project's specification, not here.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the planned 17,000 cells

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"               # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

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

[[goal]]
figure = "die_area_um2"            # outline from 52% starting utilization: 889.44 x 967.68 um
max = 860700
