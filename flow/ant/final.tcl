# The routed antenna partition as handed on: database, DEF, netlist and GDS, and its timing on
# extracted wires at the slow and fast corners.
#
# The GDS takes the cells' and SRAMs' layouts from the kit. The partition's supply pins are its
# TopMetal1 straps (grid.tcl); its signals stay on Metal1 to Metal5. The files are written before
# the extraction, which drops the router's patches from the database.

source flow/common/kit.tcl
source flow/common/reports.tcl

set out build/prach_ant/final
file mkdir $out

read_kit_lefs
read_kit_corners {slow fast}
read_db build/prach_ant/route/route.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_ant.func.sdc
global_connect

# FILES
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_merged_gds $kit_platform/sg13g2.lyt [kit_gds_files] \
    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $out/final.gds

# TIMING ON EXTRACTED WIRES
extract_for_timing $kit_platform/rcx_patterns.rules
report_level_timing $out prach_ant "extracted wires, clock tree built"
report_corner_timing $out {slow fast}
report_clock_skew -digits 3 > $out/skew.rpt
report_clock_latency -digits 3 >> $out/skew.rpt
