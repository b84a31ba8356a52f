source flow/common/kit.tcl
source flow/common/scan.tcl

set build $::env(TOP_BUILD)/scan
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_kit_liberty slow [list $abstract/prach_ant_slow.lib]
read_db $::env(TOP_BUILD)/grid/grid.odb
connect_kit_supplies

# SCAN FLOP SWAP
# Every flip-flop becomes the mux-D scan flip-flop under its own name. The scan data inputs
# are stitched after global placement, through the partitions' chains.
swap_scan_flops

write_db $build/scan.odb
