# Detailed routing of the top on the global routes, with the router's count of rule violations.

source flow/common/kit.tcl
source flow/top/corners.tcl

set build $::env(TOP_BUILD)/route
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_top_corners $abstract
read_db $::env(TOP_BUILD)/groute/groute.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
aim_at_signoff
set_top_rules

# DETAILED ROUTE
# The seed is fixed. A route that has not closed after 50 minutes stops with its violations
# left, for a look at the global routes rather than more iterations. The router's own antenna
# cure comes at the end of the route and leaves 10 minutes of the limit to the steps after it;
# a route that its limit stops never reaches that cure.
detailed_route -output_drc $build/drc.rpt -or_seed 1 -droute_time_limit 3000 -leave_time 600 -verbose 1

# ANTENNAS
# What the router's cure left gets diodes, with a tenth of each ratio in hand, and is routed again.
if {[check_antennas] > 0} {
  repair_antennas $kit_diode -ratio_margin 10
  detailed_route -output_drc $build/drc.rpt -or_seed 1 -droute_time_limit 900 -verbose 1
}

# CLOCK TREE ON THE ROUTED WIRES
# The routed clock nets are extracted and the tree evened out once more, so that the registers
# on the port paths stay within the sign-off's bound of the mean arrival.
repair_clock_tree -max_skew 0.15 \
  -extract_args [list -ext_model_file [top_extraction_rules]] \
  -route_args [list -or_seed 1 -droute_time_limit 900]

# REPAIR ON THE ROUTED WIRES
# Setup, hold and the slew and load limits on extracted wires, in rounds that route the changed
# nets again and are undone where they lose. The margins stand for the sign-off's wire scaling
# at its slow and fast corners (about 11%), which the flow's extraction does not apply: 0.15 ns
# of setup on the long wires between the strips, 0.05 ns of hold, and a sixth of each slew and
# load limit.
repair_routed_timing -rounds 3 -setup_margin 0.15 -hold_margin 0.05 \
  -design_args [list -slew_margin 15 -cap_margin 15] \
  -extract_args [list -ext_model_file [top_extraction_rules]] \
  -route_args [list -or_seed 1 -droute_time_limit 900]

# The router's own check of the final wires, and the antenna rules
detailed_route -check_only -output_drc $build/drc.rpt
check_antennas -report_file $build/antenna.rpt

write_db $build/route.odb
