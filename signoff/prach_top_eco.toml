# Top level prach_top after the per-occasion floor change, taken as an ECO on the routed top
# (flow/top/eco_change.tcl): the same locked limits, the patched RTL of build/eco/src, the ECO
# partition's layout, and the frozen top as the start that outline, pins and placement are held
# to. The partition enters as the ECO partition's layout and its views (make eco-ant-views).
include = "signoff/prach_top.limits.toml"
design = "designs/prach_top_eco.json"
# The top is 5.7 mm2 with four partitions merged into its GDS: its decks run longer than the
# tool's default time-outs allow, so every time-out is tripled.
patience = 3

# The kit's extra rules are left out, as a release run leaves them out above 10,000 cells (see
# the frozen top's configuration).
[decks]
extra_rules = false

[files]
synth = "build/eco/prach_top/synth/synth.v"
def = "build/prach_top_eco/eco.def"
gds = "build/prach_top_eco/eco.gds"

# The ECO adds the decoder's new registers, their clock gate and the cells of their cones, and
# moves or removes no cell of the frozen top.
[frozen]
start = "build/prach_top/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# The change's own runs. The design's bench already has the twelve runs that a bench may have,
# so these stand as a second bench of the same top, on the same patched files.
[[extra_bench]]
top = "prach_tb"
files = ["build/eco/src/tb/prach_tb.sv"]
plusargs = ["+test=floor", "+test=hold"]

[[mode]]
name = "func"
sdc = ["flow/sdc/prach_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/prach_top.shift.sdc"]

# The reverse signals of each stream take that stream's budget, and the synchronous reset and
# the scan pins the descriptor port's (the locked limits give the streams' own directions).
[[timing.port]]
name = ["bin*_ready"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["desc_ready", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 4.5]

# In shift the scan ports have 10 ns each way; the other ports keep the share of the period
# that they have in func, scaled from 8.333 to 40 ns.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["bin*"]
modes = ["shift"]
input_ns = [0.0, 15.84]
output_ns = [0.0, 15.84]

[[timing.port]]
name = ["desc*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 20.16]
output_ns = [0.0, 20.16]

[[timing.port]]
name = ["rpt*"]
modes = ["shift"]
input_ns = [0.0, 21.6]
output_ns = [0.0, 21.6]

# Every port: the driver and load of the specification
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The hardened partition after its ECO: its abstract and timing views from its routed ECO layout
[[macro]]
name = "prach_ant"
lef = "build/prach_ant_eco/abstract/prach_ant.lef"
gds = "build/prach_ant_eco/eco.gds"
lib = { slow = "build/prach_ant_eco/abstract/prach_ant_slow.lib", typical = "build/prach_ant_eco/abstract/prach_ant_typical.lib", fast = "build/prach_ant_eco/abstract/prach_ant_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_ant*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and linked into chains after global placement, through the partitions' own chains, whose scan inputs the stitching joins to the top's chains; in functional mode, with scan_en low, a partition's scan inputs are read by nothing"
