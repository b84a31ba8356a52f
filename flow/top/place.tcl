source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/top/strips.tcl
source flow/top/fences.tcl
source flow/top/corners.tcl

set build $::env(TOP_BUILD)/place
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_kit_liberty slow [list $abstract/prach_ant_slow.lib]
read_db $::env(TOP_BUILD)/scan/scan.odb
read_sdc flow/sdc/prach_top.func.sdc

set_top_wire_rc
aim_at_signoff
set_top_rules

# STRIP FENCES
# The south fence holds the south strip's cells below the south-row partitions. The north fence
# holds every other cell of the netlist in the north strip above the partitions, so that the
# occasion table and the gate, which serve all four partitions, do not drift halfway between
# the two pin rows, and so that no logic stands in the shoulders, whose wires to the north strip
# would climb the capture columns beside the memories. The shoulders stay outside every fence, as
# the rows where the placer puts cells of no fence (port buffers and repair buffers).
set block [ord::get_db_block]
set core [$block getCoreArea]
set ant_boxes [lmap index {0 1 2 3} {[find_one_macro u_ant$index] getBBox}]
set array_x0 [tcl::mathfunc::min {*}[lmap box $ant_boxes {$box xMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $ant_boxes {$box xMax}]]
set south_top [expr {min([[lindex $ant_boxes 2] yMin], [[lindex $ant_boxes 3] yMin])}]
set north_top [expr {max([[lindex $ant_boxes 0] yMax], [[lindex $ant_boxes 1] yMax])}]

set south_region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $south_region [$core xMin] [$core yMin] [$core xMax] $south_top
set south_cells [south_strip_cells]
foreach inst $south_cells {
  $south_region addInst $inst
}
puts "south strip fence: [llength $south_cells] cells"

# CAPTURE FENCES
# The registers that take a memory's read data stand in the column between the memory and the
# partition beside it, at the memory's pins, where the RTL puts them; timing-driven placement
# would else pull them toward the search logic that reads them, and the memory's weak outputs
# would drive the long wires.
set capture_regions {}
set capture_places {}
foreach memory [find_macros *prof*_mem*] {
  set box [$memory getBBox]
  set name [lindex [split [$memory getName] .] 0]
  set capture [odb::dbRegion_create $block ${name}_capture]
  if {[$box xMax] <= $array_x0} {
    odb::dbBox_create $capture [$box xMax] [$box yMin] $array_x0 $north_top
  } else {
    odb::dbBox_create $capture $array_x1 [$box yMin] [$box xMin] $north_top
  }
  set captured 0
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$inst findITerm SCD] ne "NULL" && [$inst getRegion] eq "NULL"} {
        $capture addInst $inst
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend capture_places [list $inst $pin_x $pin_y]
        incr captured
      }
    }
  }
  lappend capture_regions $capture
  puts "capture fence of $name: $captured registers"
}

set north_region [odb::dbRegion_create $block north_strip]
odb::dbBox_create $north_region [$core xMin] $north_top [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && ![[$inst getMaster] isBlock]} {
    $north_region addInst $inst
  }
}

# CONSTANT NETS
# Synthesis leaves one tie cell for each value, whose net reaches the fixed inputs of all
# fourteen memories and the test enables of their clock gates. The placer's own repair, which
# runs while it places by timing, buffered both nets across the die, and the tie repair below
# then left two of those buffer trees whole, as their loads are memory pins: on the layout of
# 10ed455 a drive-1 buffer at the end of one drove four BIST inputs of u_prof1_mem at 0.64 ns of
# slew, over the memory's limit of 0.595 ns. The tie cells' nets are held under dont_touch while
# the placer runs, so that the tie repair finds them whole.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend tie_nets $net
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "tie nets held during global placement: [llength $tie_nets]"

# GLOBAL PLACEMENT
# The strips are sized for 55% of their rows; a target density just above that keeps each
# unit together and spreads the logic along the strips toward the partition pin fields and
# the port pins. Where the global routes crowd (the capture columns beside the memories, the
# partitions' pin fields), the cells swell and spread. The seed is fixed so that a rerun gives
# the same placement.
place_globally 1 -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# CAPTURE REGISTERS AT THE MEMORY PINS
# A memory's read data come 6.4 ns after its clock at the slow corner, so its outputs drive no
# more than the wire to a register beside the pin. Each capture register moves next to its pin,
# is legalized there and stays for the later steps.
foreach place $capture_places {
  lassign $place inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set x [expr {$pin_x < ($array_x0 + $array_x1) / 2 ? $pin_x + [dbu 2.0] : $pin_x - [dbu 2.0] - $width}]
  $inst setLocation $x $pin_y
}
detailed_placement
foreach place $capture_places {
  [lindex $place 0] setPlacementStatus FIRM
}

# SCAN STITCHING BY LOCATION
source flow/top/scan_stitch.tcl

# WIRES ACROSS THE ARRAY
route_crossing_nets_high

# REPAIR
# Every constant input gets a tie cell of its own beside it first: synthesis leaves one tie cell
# for each value, whose net reaches the fixed inputs of all fourteen memories, and repair would
# else buffer that net across the die, where the timer sees no slew on a constant. Then every
# port gets a buffer next to its pin, and slew, load and fanout are repaired, which also builds
# the scan enable's buffer tree.
estimate_parasitics -placement
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
set constant_buffers [constant_buffers $block]
puts "buffers and inverters behind tie cells after the tie repair: [llength $constant_buffers]"
if {[llength $constant_buffers] > 0} {
  error "place: buffers behind tie cells: [lrange $constant_buffers 0 9]"
}
buffer_ports
repair_design

# Setup repair on the placement, so that the paths that the layout lengthens (the pair adder
# between two partition pin fields, the reset into far ready registers) start the clock tree
# close to the period; hold waits for the tree.
repair_timing -setup

# DETAILED PLACEMENT
join_fences [list $south_region {*}$capture_regions $north_region]
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_level_timing $build prach_top

write_db $build/place.odb
write_def $build/placed.def
write_verilog $build/place.v
