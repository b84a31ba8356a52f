# Global routing of the antenna partition, the repairs on its routes, antenna diodes and fillers.
#
# Signals route on Metal1 to Metal5 (set_kit_routing). Timing is repaired again on the routes'
# estimate, setup at the slow corner and hold at the fast one. The hold margin is 0.15 ns here:
# the SRAMs' inputs need 0.1 ns at sign-off, and the extracted wires came out up to 0.02 ns
# shorter in hold than the routes' estimate. Antenna diodes go on the nets whose routes break the kit's ratios, and the
# rows are filled with filler cells before detailed routing, without decoupling cells.

source flow/common/kit.tcl
source flow/common/reports.tcl

set out build/prach_ant/grt
file mkdir $out

read_kit_lefs
read_kit_corners {slow fast}
read_db build/prach_ant/cts/cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc
set_dont_use $kit_dont_use
set_kit_routing

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $out {slow fast}
file rename -force $out/corners.txt $out/corners_before_repair.txt

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $kit_diode -ratio_margin 10
check_antennas -report_file $out/antenna.rpt

# FILLERS
filler_placement $kit_fillers
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
report_level_timing $out prach_ant "global routes, clock tree built"
report_corner_timing $out {slow fast}

write_db $out/grt.odb
