# Antenna partition prach_ant: the implementation's part of the sign-off.
include = "signoff/prach_ant.limits.toml"
design = "designs/prach_ant.json"

[files]
synth = "build/prach_ant/synth/synth.v"
def = "build/prach_ant/final/final.def"
gds = "build/prach_ant/final/final.gds"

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
