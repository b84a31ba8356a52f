# Fill, the routed timing and the GDS of the top, merged with the partitions' and the memories'
# layouts.

source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl

set build $::env(TOP_BUILD)/final
set abstract $::env(ANT_ABSTRACT)
set ant_gds $::env(ANT_GDS)
file mkdir $build

read_top_corners $abstract
read_db $::env(TOP_BUILD)/eco/eco.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
aim_at_signoff

# FILL
# Filler cells alone: the kit's decap cells break rule M1.b beside the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
# The partition's own layout is merged where its flow has written one; until then the partition
# cell stays empty in the GDS, and the GDS is for pictures and checks of the top alone.
set cells [list $kit_platform/gds/sg13g2_stdcell.gds $kit_platform/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds]
set empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
if {[file exists $ant_gds]} {
  lappend cells $ant_gds
  puts "gds: merging the partition's layout $ant_gds"
} else {
  set empty "$empty|prach_ant"
  puts "gds: no partition layout at $ant_gds; the partition cell stays empty"
}
write_merged_gds $kit_platform/sg13g2.lyt $cells $empty $build/final.gds

# ROUTED TIMING
# Extracted wires, slow corner for setup and fast corner for hold.
extract_for_timing [top_extraction_rules]
report_level_timing $build prach_top
report_corner_slack $build/corners.txt "routed, extracted wires"
