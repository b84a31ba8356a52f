# Scan flip-flops of the antenna partition, swapped in after the floorplan.
#
# Each flip-flop becomes sg13g2_sdfrbp_1 under its name, with its scan enable on scan_en; the
# chains are linked after global placement (place.tcl), when the flip-flops have locations.
# scan_en then reaches every flip-flop and gets its buffer tree from the repair of the placement.

source flow/common/kit.tcl
source flow/common/scan.tcl

set out build/prach_ant/scan
file mkdir $out

read_kit_lefs
read_kit_liberty slow
read_db build/prach_ant/grid/grid.odb

swap_scan_flops

write_db $out/scan.odb
