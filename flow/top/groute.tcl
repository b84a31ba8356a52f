# Antenna cells at the partitions' pins and the global routes of the top, with the timing judged
# on them before detailed routing.

source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/top/fences.tcl
source flow/top/corners.tcl

set build $::env(TOP_BUILD)/groute
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_top_corners $abstract
read_db $::env(TOP_BUILD)/cts/cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
aim_at_signoff
set_top_rules

set block [ord::get_db_block]
set fences [top_fences]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# ANTENNA CELLS AT THE PARTITIONS
# The partition's abstract states no antenna values, so a top wire into one of its inputs is
# judged only at the top's side, and a wire from one of its outputs only at the gates it drives.
# A diode beside each partition input and beside each gate that a partition drives protects
# both ends. A diode for an input stands just outside the partition's edge at the pin; the
# legalizer takes it to the nearest free site.
proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

set diodes 0
foreach index {0 1 2 3} {
  set partition [find_one_macro u_ant$index]
  set box [$partition getBBox]
  set outside [dbu 3.0]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $outside : [$box yMin] - $outside - [$diode_master getHeight]}]
      add_diode $block $diode_master $net $x $y "antenna_u_ant${index}_[incr diodes]"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y "antenna_u_ant${index}_[incr diodes]"
      }
    }
  }
}
puts "antenna cells at the partitions: $diodes"
global_connect
join_fences $fences
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Signals route up to TopMetal1, clocks up to Metal5. Metal2 and Metal3, under the cell pins and
# the SRAM pins, keep the most room; the wires between the strips take TopMetal1 over the
# partitions, between the partitions' own TopMetal1 supply straps, which their abstract
# obstructs. The reduction on the upper layers leaves room for the detailed router's detours.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_report_file $build/congestion.rpt -verbose

# Antenna repair on the global routes: diodes where a top wire gathers too much metal
repair_antennas sg13g2_antennanp -ratio_margin 10
join_fences $fences
detailed_placement
global_route -start_incremental
global_route -end_incremental

# TIMING ON THE GLOBAL ROUTES
# Judged here before detailed routing. The long wires between the strips and down the capture
# columns to the memories' address and data pins take their final length here: they are
# buffered for slew and load with a third of each limit in hand, since detailed routing and its
# diodes lengthen them again. A timing miss is then repaired once on these wires, and the routes
# are mended incrementally.
estimate_parasitics -global_routing
report_corner_slack $build/corners_before_repair.txt "global routes, before repair"
global_route -start_incremental

# The clock nets take their routed length here: in the crowded north strip they come out longer
# than the placement's estimate that the tree was balanced on, and the registers there later
# than those of the south strip. The tree is evened out again on the global routes, within the
# skew bound of the tree.
even_clock_tree 0.15
repair_design -slew_margin 30 -cap_margin 20
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.05
}
join_fences $fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_level_timing $build prach_top
report_corner_slack $build/corners.txt "global routes"

write_db $build/groute.odb
