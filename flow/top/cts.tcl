# Clock tree of the top, balanced against the partitions' clock insertion delay, and timing
# repair behind it: setup at the slow corner, hold at the fast corner.

source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/top/fences.tcl
source flow/top/corners.tcl

set build $::env(TOP_BUILD)/cts
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_top_corners $abstract
read_db $::env(TOP_BUILD)/place/place.odb
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
aim_at_signoff
set_top_rules

set block [ord::get_db_block]
set fences [top_fences]
set partitions [lmap index {0 1 2 3} {find_one_macro u_ant$index}]

# PARTITION CLOCK PINS
# Each partition's Liberty view gives the insertion delay of its own tree as the
# max_clock_tree_path and min_clock_tree_path arcs of its clk pin. The tree builder takes that
# delay as the sink's own, so the top's tree reaches a partition's clock pin earlier by that much
# than it reaches the top's registers.
# The first entry of the view's table, at the sharpest clock edge
proc view_insertion_delay {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {values\("([0-9.]+)} [string range $text $at end] -> delay]} {
    return 0.0
  }
  return $delay
}

# CLOCK GATES ACROSS THE CHANNEL
# A clock gate whose registers stand on both sides of the channel between the partition rows
# would drive one subtree across the die and back. On the layout of 6ea5090 the energy gate's
# send gate stood in the north strip with 82 of its 107 registers (the decisions for the south
# row's partitions) in the south strip; the tree builder rooted that subtree in the south strip,
# 2.2 mm from the gate, and the gate's registers in the north strip were clocked 1.0 ns after the
# top registers' mean (spread of the top's registers 1.267 ns at the slow corner, 0.704 ns
# without this gate's registers). Such a gate gets a copy, with the same clock, enable and test
# enable, for its registers on the far side of the channel, placed at their centre; each gate
# then drives the registers of one side, and only the enable crosses the channel.
proc registers_of_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ant_boxes [lmap partition $partitions {$partition getBBox}]
set south_row_top [tcl::mathfunc::max {*}[lmap box [lrange $ant_boxes 2 3] {$box yMax}]]
set north_row_bottom [tcl::mathfunc::min {*}[lmap box [lrange $ant_boxes 0 1] {$box yMin}]]
set channel_y [expr {($south_row_top + $north_row_bottom) / 2}]
set copied 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  lassign [$gate getLocation] gate_x gate_y
  set gate_north [expr {$gate_y >= $channel_y}]
  set far {}
  foreach iterm [registers_of_gate $gate] {
    lassign [[$iterm getInst] getLocation] x y
    if {($y >= $channel_y) != $gate_north} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set name "[$gate getName]_[expr {$gate_north ? {south} : {north}}]"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block ${name}_gclk]
  [$copy findITerm GCLK] connect $gated
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $gated
  }
  set count [llength $far]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  puts [format "clock gate %s: %d of its registers across the channel go to its copy %s at (%.1f, %.1f)" \
    [$gate getName] $count $name [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
  incr copied
}
puts "clock gates across the channel: $copied copied"
global_connect
join_fences $fences
detailed_placement

# CLOCK GATE OUTPUTS
# The kit's clock gate has drive 1, and the tree builder starts each gated subtree at the centre
# of its registers, so a gate that stands by its enable logic drove the whole way to that centre
# alone: 0.31 pF on the send gate, whose registers were clocked 1.6 ns after the others. Every
# gate gets a drive-8 buffer beside its output before the tree is built, and the subtree starts
# from that buffer. The tree is then balanced with the buffers in place, and the registers behind
# the gates need no hold buffers for that lateness. Moving the gates to their registers instead
# lengthened the enables' paths across the die: a trial of that read setup at -2.7 ns after the
# tree.
set buffered 0
estimate_parasitics -placement
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name clkgate_out -net_name clkgate_out
  incr buffered
}
puts "clock gates: $buffered got a buffer at their output"
join_fences $fences
detailed_placement

# CLOCK TREE
# The skew bound keeps the registers on the port paths within the sign-off's 2% of the period
# of the mean arrival, with room for routing.
build_clock_tree 0.15
set ::clock_tree_built 1

# PARTITION CLOCK DRIVERS
# The tree gives each partition's clock pin a leaf buffer of its own, but puts it where the
# partition's branch of the tree lands and then moves it to the nearest legal place: on the
# layout of 8bdce55 all four stood in the shoulders, the buffers of u_ant0 and u_ant1 1.65 mm
# from their pins, and the net above them ran from the west shoulder to the east one through the
# channel between the partition rows (0.61 pF, over the current density bound). The pins face
# the strips at the middle of the die (north row on the north strip, south row on the south
# strip), so each such buffer moves into the strip in front of its pin, two rows out. Its long
# wire then belongs to the tree's trunk, which runs along the strip, and the leaf net is a few
# microns long. The tree is then evened out again for the moved cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach partition $partitions {
  set pin [$partition findITerm clk]
  set net [$pin getNet]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1} {
    puts "clock driver of [$partition getName]: the pin's net has [expr {$loads}] loads, left as built"
    continue
  }
  set pin_box [$pin getBBox]
  set part_box [$partition getBBox]
  set master [$driver getMaster]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  if {[$pin_box yMax] >= [$part_box yMax]} {
    set y [expr {[$part_box yMax] + 2 * $row_height}]
  } else {
    set y [expr {[$part_box yMin] - 3 * $row_height}]
  }
  lassign [$driver getLocation] old_x old_y
  $driver setLocation $x $y
  puts [format "clock driver of %s: %s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$partition getName] \
    [$driver getName] [microns $old_x] [microns $old_y] [microns $x] [microns $y]]
  incr moved
}
join_fences $fences
detailed_placement
estimate_parasitics -placement
even_clock_tree 0.15
join_fences $fences
detailed_placement

# CLOCK PORT
# The clock enters at the middle of the north edge, and the tree builder puts its root buffer
# among the sinks: 1.8 mm from the pin on the layout of 10ed455, in the east shoulder. The port
# then drove that wire, 256 fF, through the specification's drive-4 port driver, which clocked
# every register 0.8 ns later than on earlier layouts. Once the tree stands, a drive-16 buffer
# beside the pin takes that wire. It sits ahead of every sink, so the tree's balance stays as
# built. In trials to global route, with the buffer put in before the tree was built, the
# partitions' clock pins (their views' insertion delay included) came 0.12 to 0.37 ns after the
# mean of the top's registers at the slow corner, against the target of 0.3 ns; with the buffer
# put in after it, 0.18 ns before to 0.09 ns after.
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set pin_y [expr {min([$pin_box yMin], [$core yMax] - [dbu 4.0])}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$clock_port getNet] getName]] \
  -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clk_port_buffer -net_name clk_port
puts "clock port: a drive-16 buffer at ([microns $pin_x], [microns $pin_y])"
join_fences $fences
detailed_placement

# The port budgets follow the tree: the constraints are read again now that it stands.
read_sdc flow/sdc/prach_top.func.sdc
aim_at_signoff
estimate_parasitics -placement
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return 0.0
  }
  expr {($early + $late) / 2}
}

# PARTITION CLOCK TRIM
# The specification holds each partition's mean clock arrival within 0.3 ns of the top
# registers' mean. On the layout of 8bdce55 the tree left the south-row partitions 0.22 ns early
# on the placement's estimate here, and routing moved every partition another 0.08 to 0.13 ns
# earlier against the registers (u_ant2 0.340 ns early at sign-off, on the flat timing's worst
# setup path, into u_ant2). A partition whose clock pin, its view's insertion delay added, comes
# more than 0.05 ns before the registers' mean at the slow corner gets trim buffers in series at
# its pin, one at a time and measured after each, until it arrives within 0.05 ns of that mean
# or later; at most four. The buffers stand in the strip beside the pin and are kept from later
# steps' resizing.
set trim_cell sg13g2_buf_4
set trimmed {}
foreach partition $partitions {
  set name [$partition getName]
  set view [view_insertion_delay $abstract/prach_ant_slow.lib]
  for {set count 0} {$count < 4} {incr count} {
    set registers [mean_clock_arrival clk slow]
    set text ""
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $name/clk]}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "clock trim: no clock arrival at $name/clk"
    }
    set offset [expr {($early + $late) / 2 + $view - $registers}]
    puts [format "clock trim of %s: %d buffers, %.3f ns against the registers' mean" $name $count $offset]
    if {$offset >= -0.05} break
    set pin [$partition findITerm clk]
    set pin_box [$pin getBBox]
    set part_box [$partition getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] >= [$part_box yMax]} {
      set y [expr {[$part_box yMax] + 2 * $row_height}]
    } else {
      set y [expr {[$part_box yMin] - 3 * $row_height}]
    }
    set buffer_name clock_trim_${name}_$count
    insert_buffer -buffer_cell $trim_cell -net [get_nets [[$pin getNet] getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend trimmed [[$iterm getInst] getName]
      }
    }
    join_fences $fences
    detailed_placement
    estimate_parasitics -placement
  }
}
foreach buffer_name $trimmed {
  set_dont_touch [get_cells $buffer_name]
}
puts "clock trim: [llength $trimmed] buffers"

set record [open $build/partition_clock.txt w]
puts $record "Clock arrival in ns, midway between early and late: the tree's at each partition's clock pin,"
puts $record "the partition's own insertion delay from its view, their sum, and the mean at the top's registers."
puts $record [format "%-8s %-6s %8s %8s %8s %8s" partition corner tree view sum registers]
foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  foreach partition $partitions {
    set tree [rising_arrival [get_pins [$partition getName]/clk] $corner]
    set view [view_insertion_delay $abstract/prach_ant_$corner.lib]
    puts $record [format "%-8s %-6s %8.3f %8.3f %8.3f %8.3f" [$partition getName] $corner $tree $view \
      [expr {$tree + $view}] $registers]
  }
}
close $record
puts [read [open $build/partition_clock.txt]]
join_fences $fences
detailed_placement

# REPAIR
# Setup at the slow corner first, then hold at the fast corner, with a hold margin for the
# difference between estimated and extracted wires and for the sign-off's wire scaling.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Hold cells in front of the SRAMs can stand far from them; their long wires are buffered again
# for slew, and hold is checked once more behind that.
repair_design
repair_timing -hold -hold_margin 0.05
join_fences $fences
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_level_timing $build prach_top
report_corner_slack $build/corners.txt "after the clock tree, estimated wires of the placement"
report_clock_skew > $build/clock_skew.rpt

write_db $build/cts.odb
