# Detailed routing of the antenna partition on the global routes, with its check of the rules.

source flow/common/kit.tcl

set out build/prach_ant/route
file mkdir $out

read_kit_lefs
read_kit_corners {slow fast}
read_db build/prach_ant/grt/grt.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc
set_dont_use $kit_dont_use

detailed_route -output_drc $out/drc.rpt -or_seed 1 -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
set wiring [count_wiring_faults]
puts "route: $antennas antenna violations, $wiring wiring faults"

write_db $out/route.odb
