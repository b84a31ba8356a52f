source flow/common/kit.tcl
source flow/top/strips.tcl

set build $::env(TOP_BUILD)/floorplan
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_kit_lefs
read_lef $abstract/prach_ant.lef
read_kit_liberty slow [list $abstract/prach_ant_slow.lib]
read_verilog $::env(TOP_NETLIST)
link_design prach_top
read_sdc flow/sdc/prach_top.func.sdc

set block [ord::get_db_block]

# GRID
# Cell sites are 0.48 um by 3.78 um; every outline edge below lies on that grid.
set site_width 0.48
set row_height 3.78

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# PARTITIONS AND PROFILE MEMORIES BY QUERY
set ants {}
foreach index {0 1 2 3} {
  lappend ants [find_one_macro u_ant$index]
}
set prof0_mem [find_one_macro *prof0_mem*]
set prof1_mem [find_one_macro *prof1_mem*]

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size [lindex $ants 0]] ant_width ant_height
lassign [master_size $prof0_mem] prof_width prof_height

# CELL AREA BY STRIP
# The scan step swaps every flip-flop for the larger scan flip-flop, so its growth is counted now.
set db [ord::get_db]
set flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set flop_growth [expr {[microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]] \
  - [microns [$flop getWidth]] * [microns [$flop getHeight]]}]
proc placed_area {insts flop flop_growth} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$master eq $flop} {
      set area [expr {$area + $flop_growth}]
    }
  }
  return $area
}
set south_area [placed_area [south_strip_cells] $flop $flop_growth]
set north_area [expr {[placed_area [$block getInsts] $flop $flop_growth] - $south_area}]

# OUTLINE
# Two partitions wide with one channel, two tall with one channel, a north strip for the
# profile memories and the occasion logic, and a south strip for antennas 2 and 3.
# The channels stay under the 40 um that the specification allows. Each strip's height
# follows from its cell area at the partition's starting utilization of 52%; the north strip
# also holds the two memories with their 5 um blockages, and keeps at least 40 um of rows
# under them. The south strip keeps at least 27 rows (102 um) for the pins of two bin ports.
set utilization 0.52
set channel_x [expr {82 * $site_width}]
set channel_y [expr {10 * $row_height}]
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set strip_width [expr {2 * $ant_width + $channel_x}]
set memory_area [expr {2 * ($prof_width + 10.0) * ($prof_height + 5.0)}]
set north_height [expr {max(($north_area / $utilization + $memory_area) / $strip_width, $prof_height + 5.0 + 40.0)}]
set south_height [expr {max($south_area / $utilization / $strip_width, 27 * $row_height)}]
set north_strip [expr {ceil($north_height / $row_height) * $row_height}]
set south_strip [expr {ceil($south_height / $row_height) * $row_height}]

set core_x0 $margin_x
set core_y0 $margin_y
set west_x $core_x0
set east_x [snap [expr {$west_x + $ant_width + $channel_x}] $site_width]
set south_row_y [expr {$core_y0 + $south_strip}]
set north_row_y [snap [expr {$south_row_y + $ant_height + $channel_y}] $row_height]
set north_y0 [expr {$north_row_y + $ant_height}]
set core_x1 [expr {$east_x + $ant_width}]
set core_y1 [expr {$core_y0 + ceil(($north_y0 + $north_strip - $core_y0) / $row_height) * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# TRACKS
# Metal1 to Metal5 on the cell grid, so that cell pins and partition pins land on tracks.
# The top routes on TopMetal1, so its tracks keep the LEF pitch of 3.28 um (width plus spacing).
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Each partition's pins lie on its north edge in its east half. The orientations turn every
# pin field toward its strip and toward the centre channel.
foreach inst $ants orient {R0 MY MX R180} x [list $west_x $east_x $west_x $east_x] \
    y [list $north_row_y $north_row_y $south_row_y $south_row_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PROFILE MEMORIES
# Both memories sit against the north edge with their pins facing south toward the logic.
# The gap between them, over the centre channel, holds the decoder, the table and the gate
# next to the descriptor pins; the combiner and the search spread below the memories.
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_gap 420.0
set prof_y [expr {$core_y1 - ceil($prof_height / $row_height) * $row_height}]
set prof0_x [snap [expr {$centre_x - $centre_gap / 2.0 - $prof_width}] $site_width]
set prof1_x [snap [expr {$centre_x + $centre_gap / 2.0}] $site_width]
foreach inst [list $prof0_mem $prof1_mem] x [list $prof0_x $prof1_x] {
  place_macro -macro_name [$inst getName] -location [list $x $prof_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows end 2 um from every macro. Below and beside the memories a 5 um blockage leaves their
# Metal2 pins room to escape to the capture registers.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach inst [list $prof0_mem $prof1_mem] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - 5.0}] [expr {[microns [$box yMin]] - 5.0}] \
    [expr {[microns [$box xMax]] + 5.0}] [microns [$box yMax]]]
}

# CHANNELS
# Logic stays out of the channels, but repair buffers on the strip-to-strip wires may use them.
set channel_x0 [expr {$west_x + $ant_width}]
set channel_x1 $east_x
set channel_y0 [expr {$south_row_y + $ant_height}]
set channel_y1 $north_row_y
create_blockage -soft -region [list $channel_x0 $south_row_y $channel_x1 $north_y0]
create_blockage -soft -region [list $core_x0 $channel_y0 $core_x1 $channel_y1]

# PINS
# Bin streams on the west edge, antennas 0 and 1 level with the logic band under the memories,
# 2 and 3 level with the south strip. Descriptors and clock on the north edge over the centre gap,
# reports on the east edge level with the logic band. Every scan chain starts on the north
# edge, where most of the top's registers are; chains 0 to 3 end there too, after the
# north-row partitions, and chains 4 to 7 end on the south edge, after the south-row ones.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north_pins_y0 [expr {$north_y0 + 5.0}]
set north_pins_y1 [expr {$prof_y - 5.0}]
set south_pins_y0 [expr {$core_y0 + 5.0}]
set south_pins_y1 [expr {$south_row_y - 5.0}]
set_io_pin_constraint -region left:$north_pins_y0-$north_pins_y1 -group -order \
  -pin_names [port_names {bin1_* bin0_*}]
set_io_pin_constraint -region left:$south_pins_y0-$south_pins_y1 -group -order \
  -pin_names [port_names {bin3_* bin2_*}]
set_io_pin_constraint -region right:$north_pins_y0-$north_pins_y1 -group -order \
  -pin_names [port_names {rpt_*}]
set desc_x0 [expr {$centre_x - $centre_gap / 2.0 + 20.0}]
set desc_x1 [expr {$centre_x + $centre_gap / 2.0 - 20.0}]
set_io_pin_constraint -region top:$desc_x0-$desc_x1 -group -order \
  -pin_names [port_names {desc_* clk}]

# The reset reaches every ready register in the cycle that samples it low, and the bin ports of
# antennas 2 and 3 are the farthest of them, so its pin stands at the west end of the north edge.
set_io_pin_constraint -region top:[expr {$core_x0 + 20.0}]-[expr {$core_x0 + 60.0}] -pin_names rst_n
set_io_pin_constraint -region top:$desc_x0-$desc_x1 \
  -pin_names [port_names {scan_en scan_in* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_io_pin_constraint -region bottom:[expr {$centre_x - 150.0}]-[expr {$centre_x + 150.0}] \
  -pin_names [port_names {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# RECORD
set record [open $build/outline.txt w]
puts $record [format "north strip cells after scan %10.0f um2" $north_area]
puts $record [format "south strip cells after scan %10.0f um2" $south_area]
puts $record [format "north strip                  %10.2f um tall" $north_strip]
puts $record [format "south strip                  %10.2f um tall" $south_strip]
puts $record [format "die                          %10.2f x %.2f um" $die_x1 $die_y1]
close $record
puts [read [open $build/outline.txt]]

write_db $build/floorplan.odb
