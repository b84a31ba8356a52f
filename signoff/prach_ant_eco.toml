# Antenna partition prach_ant after the per-occasion floor change, taken as an ECO on the signed-off
# layout (flow/ant/eco.tcl): the same locked limits, the patched RTL of build/eco/src, and the
# frozen layout as the start that outline, pins and placement are held to.
include = "signoff/prach_ant.limits.toml"
design = "designs/prach_ant_eco.json"

[files]
synth = "build/eco/prach_ant/synth/synth.v"
def = "build/prach_ant_eco/eco.def"
gds = "build/prach_ant_eco/eco.gds"

# The ECO moves and removes no cell of the frozen layout and keeps its outline and pins. The spare
# flip-flop that becomes u_energy.held takes that register's name, so the start's spare of that
# name counts as removed. The ECO stage takes the spare nearest the register's loads, which on the
# layout with the pin band is spare_5_flop_0 (build/prach_ant_eco/changes.txt).
[frozen]
start = "build/prach_ant/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["spare_5_flop_0"]
reason = "the spare flip-flop taken for u_energy.held is renamed to the patched RTL's register"

# The change's targets beside the locked limits: at most 288 standard cells added, removed or
# moved, 2% of the 14,403 of the frozen partition (14,515 on the current layout); the project's
# own count of the three together is in build/prach_ant_eco
[[goal]]
figure = "cells_added"
max = 288

[[goal]]
figure = "cells_removed"
max = 288

[[goal]]
figure = "cells_moved"
max = 288

# The change's own runs. The design's bench already has the twelve runs that a bench may have,
# so these stand as a second bench of the same top, on the same patched files.
[[extra_bench]]
top = "prach_tb"
files = ["build/eco/src/rtl/top/*.sv", "build/eco/src/tb/prach_tb.sv"]
plusargs = ["+test=floor", "+test=hold"]

[[mode]]
name = "func"
sdc = ["flow/sdc/prach_ant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/prach_ant.shift.sdc"]

# Port budgets of the partition, from the specification: every input 3.0 ns after the mean
# clock arrival (0 ns at least), every output 3.0 ns before the next edge; in shift the scan
# ports have 10 ns each way.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The other ports keep in shift the share of the period that they have in func (3.0 of 8.333 ns)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 14.4]
output_ns = [0.0, 14.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and linked into two chains after global placement"
