# Power grid of the top: rails and straps of the strips, TopMetal2 straps that join the partitions'
# supply pins, and the straps that reach the profile memories' supply pins.

source flow/common/kit.tcl

set build $::env(TOP_BUILD)/grid
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_kit_liberty slow [list $abstract/prach_ant_slow.lib]
read_db $::env(TOP_BUILD)/floorplan/floorplan.odb

# SUPPLY NETS
# The memories' array and periphery supplies both join VDD.
connect_kit_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# Metal1 rails under the cells and TopMetal1 straps over the strips. TopMetal2 straps run
# east to west across the whole die, feed the strips and the partitions, and are the
# top's supply pins. TopMetal1 over the partitions stays free for the wires between strips.
define_pdn_grid -name strips -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid strips -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid strips -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid strips -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid strips -layers {Metal1 TopMetal1}
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its own TopMetal1 straps; vias to the TopMetal2 straps join them.
define_pdn_grid -name partitions -macro -cells prach_ant -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# PROFILE MEMORIES
# The memories stand upright, so their supply pins run east to west on Metal4. TopMetal1 straps
# cross them, joined through Metal5 by stacked vias, and the strip grid's TopMetal2 straps
# reach these straps in turn. Five straps a memory, at half the strip grid's pitch, feed it;
# TopMetal1 over the memory is the shoulder's second north-south layer beside the capture
# column, so the straps leave it most of the tracks, and their vias most of Metal5.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/grid_$net.rpt
}

write_db $build/grid.odb
