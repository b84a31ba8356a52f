# Power grid of the antenna partition.
#
# Metal1 rails along the rows; TopMetal1 straps upright over the whole partition, which are its
# supply pins and meet the top's TopMetal2 straps; Metal5 straps across the SRAMs, which join
# their supply pins to the TopMetal1 straps. Those pins (VDD!, VDDARRAY! and VSS!) run upright
# on Metal4 over the SRAMs' whole height, so every Metal5 strap over an SRAM meets each of them.
# Signals route on Metal1 to Metal5.

source flow/common/kit.tcl

set out build/prach_ant/grid
file mkdir $out

read_kit_lefs
read_kit_liberty slow
read_db build/prach_ant/floorplan/floorplan.odb

connect_kit_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1: a VDD and a VSS strap every 75.6 um (twenty rows), joined to every rail below them.
# Metal5 straps over the logic would run along the rails and take the room of the rails' vias up
# to TopMetal1, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps every 20 um over each SRAM, joined to its Metal4 supply pins below and to the
# TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/grid_$net.rpt
}

write_db $out/grid.odb
