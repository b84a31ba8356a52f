source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/top/strips.tcl

set build $::env(TOP_BUILD)/place
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_kit_liberty slow [list $abstract/prach_ant_slow.lib]
read_db $::env(TOP_BUILD)/scan/scan.odb
read_sdc flow/sdc/prach_top.func.sdc

# WIRE VALUES
# TopMetal1 carries the strip-to-strip wires. Its values are the LEF's sheet values, with the
# margin that the kit's flow puts on Metal5.
set_kit_wire_rc
set_layer_rc -layer TopMetal1 -resistance 1.7e-05 -capacitance 1.0e-04

# No stage adds clock gates or flops; decap and fill cells wait for routing.
set_dont_use [concat $kit_dont_use {sg13g2_decap_* sg13g2_fill_*}]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# SOUTH STRIP
# The south strip's cells are fenced below the south-row partitions. The fence also keeps
# every other cell out; the soft channel blockages then leave those the north strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top [expr {min([[[find_one_macro u_ant2] getBBox] yMin], [[[find_one_macro u_ant3] getBBox] yMin])}]
set region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $south_top
set south_cells [south_strip_cells]
foreach inst $south_cells {
  $region addInst $inst
}
puts "south strip fence: [llength $south_cells] cells"

# GLOBAL PLACEMENT
# The strips are sized for 52% of their rows; a target density just above that spreads the
# logic evenly along them, toward the partition pin fields and the port pins.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN STITCHING BY LOCATION
source flow/top/scan_stitch.tcl

# REPAIR
# Every port gets a buffer next to its pin; then slew, load and fanout are repaired,
# which also builds the scan enable's buffer tree.
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Setup repair on the placement, so that the paths that the layout lengthens (the pair adder
# between two partition pin fields, the reset into far ready registers) start the clock tree
# close to the period; hold waits for the tree.
repair_timing -setup

# DETAILED PLACEMENT
# Cells that global placement and repair left in the south strip, or over the lower half of
# the south-row partitions, join the south fence. Outside it, legalization would take them to
# the nearest row outside the fence, in the middle channel up to a millimetre away.
set south_reach [expr {($south_top + [[[find_one_macro u_ant2] getBBox] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y < $south_reach} {
    $region addInst $inst
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_level_timing $build prach_top

write_db $build/place.odb
write_def $build/placed.def
