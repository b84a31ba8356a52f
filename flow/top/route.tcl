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
route_within_time $build/drc.rpt 1 3000 600

# ANTENNAS
# What the router's cure left gets diodes, with a tenth of each ratio in hand, and is routed again.
if {[check_antennas] > 0} {
  repair_antennas $kit_diode -ratio_margin 10
  route_within_time $build/drc.rpt 1 900
}

# CLOCK TREE ON THE ROUTED WIRES
# The routed clock nets are extracted and the tree evened out once more, so that the registers
# on the port paths stay within the sign-off's bound of the mean arrival.
even_routed_clock_tree 0.15 [top_extraction_rules] 1 900

# REPAIR ON THE ROUTED WIRES
# Setup, hold and the slew and load limits on extracted wires, in rounds that route the changed
# nets again and are undone where they lose. The margins stand for the sign-off's wire scaling
# at its slow and fast corners (about 11%), which the flow's extraction does not apply: 0.15 ns
# of setup on the long wires between the strips, 0.05 ns of hold, and a sixth of each slew and
# load limit.
repair_routed_wires rounds 3 setup_margin 0.15 hold_margin 0.05 slew_margin 15 cap_margin 15 \
  rules [top_extraction_rules] seed 1 seconds 900

# The router's own check of the final wires, and the antenna rules
check_routed_rules $build/drc.rpt
check_antennas -report_file $build/antenna.rpt

write_db $build/route.odb
