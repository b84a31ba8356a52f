# Floorplan of the top prach_top: outline, partitions, profile memories, rows, channels and pins.
#
# The four partitions form a 2 x 2 array with channels of about 40 um. The north strip above the
# array holds the occasion logic; the south strip below it holds the bin ports of antennas 2 and 3
# and the pair adder. The profile memories stand upright in the shoulders beside the north-row
# partitions, their pins facing the partitions across a column of capture registers, so that
# the north strip holds logic alone and stays shallow: the strip and the shoulders together make
# the die square instead of as tall as two partitions plus a strip deep enough for the memories
# and the logic. Every size comes from the partition's LEF, the memory's LEF and the netlist;
# the numbers of a run are written to outline.txt.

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

# PLAN FIGURES (um)
# Channels are rounded down to the cell grid so that they stay within 40 um.
set site_width 0.48
set row_height 3.78
set utilization 0.55
set channel_limit 40.0
set die_margin 10.0
set memory_halo 5.0
set capture_column 40.0
set least_north_strip 200.0
# Port pins stand on every fourth Metal3 or Metal4 track. The south strip's rows hold only the
# bin ports of antennas 2 and 3 and the pair adder, at about a sixth of their area, so the depth
# of that strip comes from the bin pins on its west edge alone: those pins stand on every third
# Metal3 track, which keeps the die within its area goal.
set pin_pitch 1.68
set south_pin_pitch 1.26

proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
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
set cell_area [placed_area [$block getInsts] $flop $flop_growth]
set north_area [expr {$cell_area - $south_area}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# OUTLINE
# The array: two partitions and a channel each way.
set channel_x [snap_down $channel_limit $site_width]
set channel_y [snap_down $channel_limit $row_height]
set array_width [expr {2 * $ant_width + $channel_x}]
set array_height [expr {2 * $ant_height + $channel_y}]

# The south strip's west edge holds the pins of two bin ports, and its rows their registers and
# the pair adder at the starting utilization.
set south_pins [llength [port_names {bin2_* bin3_*}]]
set south_strip [snap_up [expr {max(1.1 * $south_pins * $south_pin_pitch + 2 * $die_margin, \
  $south_area / $utilization / $array_width)}] $row_height]

# A shoulder holds an upright memory against the die's edge, its halo and the capture column.
# The north strip deepens, and the shoulders widen with it to keep the core square, until the
# strip alone holds the north cells at the starting utilization. The rows of the shoulders hold
# no north logic: every wire from there to the north strip climbs the capture column beside the
# memory, which the memory's own buses already fill, and the global routes overflowed there
# when the shoulders below the memories held logic.
set least_shoulder [snap_up [expr {$prof_height + $memory_halo + $capture_column}] $site_width]
set north_needed [expr {$north_area / $utilization}]

# The strip is at least as deep as the pins of two bin ports on its west edge and the report pins
# on its east edge need, and as the east-west wires of the north logic need: the global routes
# overflowed over a strip of 174 um.
set north_pins [expr {max([llength [port_names {bin0_* bin1_*}]], [llength [port_names {rpt_*}]])}]
set north_strip [snap_up [expr {max($least_north_strip, 1.1 * $north_pins * $pin_pitch + 2 * $die_margin)}] $row_height]
while 1 {
  set core_height [expr {$array_height + $north_strip + $south_strip}]
  set shoulder [snap_up [expr {max($least_shoulder, ($core_height - $array_width) / 2.0)}] $site_width]
  set core_width [expr {$array_width + 2 * $shoulder}]
  set north_rows [expr {$core_width * $north_strip}]
  if {$north_rows >= $north_needed} break
  set north_strip [expr {$north_strip + $row_height}]
}

set margin_x [snap_up $die_margin $site_width]
set margin_y [snap_up $die_margin $row_height]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite
make_kit_tracks

# PARTITIONS
# Each partition's pins lie on its north edge in its east half. The orientations turn every
# pin field toward its strip and toward the centre channel.
set west_x [expr {$core_x0 + $shoulder}]
set east_x [expr {$west_x + $ant_width + $channel_x}]
set south_row_y [expr {$core_y0 + $south_strip}]
set north_row_y [expr {$south_row_y + $ant_height + $channel_y}]
set north_y0 [expr {$north_row_y + $ant_height}]
foreach inst $ants orient {R0 MY MX R180} x [list $west_x $east_x $west_x $east_x] \
    y [list $north_row_y $north_row_y $south_row_y $south_row_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PROFILE MEMORIES
# Upright against the west and east edges of the core, level with the top of the north-row
# partitions. Their pins, on one long edge, face the partitions: R90 turns them east for the
# west memory, R270 west for the east one.
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set prof_y [snap_down [expr {$north_y0 - $prof_width}] $row_height]
set prof0_x $core_x0
set prof1_x [expr {$core_x1 - [snap_up $prof_height $site_width]}]
foreach inst [list $prof0_mem $prof1_mem] x [list $prof0_x $prof1_x] orient {R90 R270} {
  place_macro -macro_name [$inst getName] -location [list $x $prof_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows end 2 um from every macro. Around the memories a blockage of the halo's width leaves
# their Metal2 pins room to escape to the capture registers.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach inst [list $prof0_mem $prof1_mem] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {max($core_x0, [microns [$box xMin]] - $memory_halo)}] \
    [expr {[microns [$box yMin]] - $memory_halo}] [expr {min($core_x1, [microns [$box xMax]] + $memory_halo)}] \
    [expr {[microns [$box yMax]] + $memory_halo}]]
}

# CHANNELS
# No cell stands in the channels between the partitions. The wires between the strips cross
# the partitions on TopMetal1 and come down only in the strips: repeaters in a channel took
# via stacks from TopMetal1 down at the channel's edges, beside the partitions' pins, where
# the router left shorts on TopMetal1 that its rounds did not resolve. The shoulders beside
# the channels are free rows.
set channel_x0 [expr {$west_x + $ant_width}]
set channel_y0 [expr {$south_row_y + $ant_height}]
create_blockage -region [list $channel_x0 $south_row_y $east_x $north_y0]
create_blockage -region [list $west_x $channel_y0 [expr {$east_x + $ant_width}] $north_row_y]

# PINS
# Bin streams on the west edge: antennas 0 and 1 level with the north strip, 2 and 3 with the
# south strip. Descriptors and clock on the north edge over the centre channel, reports on the
# east edge level with the north strip. Every scan chain starts on the north edge, where most of the
# top's registers are; chains 0 to 3 end there too, after the north-row partitions, and chains
# 4 to 7 end on the south edge, after the south-row ones.
set north_pins_y0 [expr {$north_y0 + $die_margin}]
set north_pins_y1 [expr {$core_y1 - $die_margin}]
set south_pins_y0 [expr {$core_y0 + $die_margin}]
set south_pins_y1 [expr {$south_row_y - $die_margin}]
set_io_pin_constraint -region left:$north_pins_y0-$north_pins_y1 -group -order \
  -pin_names [port_names {bin1_* bin0_*}]
set metal3_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]]
set south_tracks {}
foreach y [$metal3_tracks getGridY] {
  if {[microns $y] >= $south_pins_y0 && [microns $y] <= $south_pins_y1} {
    lappend south_tracks [microns $y]
  }
}
set track_step [expr {round($south_pin_pitch / ([lindex $south_tracks 1] - [lindex $south_tracks 0]))}]
set south_names [port_names {bin3_* bin2_*}]
if {[llength $south_names] * $track_step > [llength $south_tracks]} {
  error "the south strip's west edge has [llength $south_tracks] Metal3 tracks for [llength $south_names] pins"
}
foreach name $south_names index [lsearch -all $south_names *] {
  place_pin -pin_name $name -layer Metal3 -location [list 0 [lindex $south_tracks [expr {$index * $track_step}]]] \
    -force_to_die_boundary
}
set_io_pin_constraint -region right:$north_pins_y0-$north_pins_y1 -group -order \
  -pin_names [port_names {rpt_*}]
set desc_x0 [expr {$centre_x - $ant_width / 4.0}]
set desc_x1 [expr {$centre_x + $ant_width / 4.0}]
set_io_pin_constraint -region top:$desc_x0-$desc_x1 -group -order \
  -pin_names [port_names {desc_* clk}]

# The reset reaches every ready register and the partitions' reset pins in the cycle that
# samples it low. The farthest of them are the bin ports at both ends of the west edge and the
# south-row partitions' pins by the centre channel, so its pin stands on the west edge level with
# the channel between the partition rows, about 2.2 mm from each. At the west end of the north
# edge it was 3.4 mm from u_ant2's pin, and that path missed setup by 0.061 ns in a build of
# c8a033e.
set reset_y [expr {$south_row_y + $ant_height + $channel_y / 2.0}]
set_io_pin_constraint -region left:[expr {$reset_y - 2 * $die_margin}]-[expr {$reset_y + 2 * $die_margin}] -pin_names rst_n
set_io_pin_constraint -region top:$desc_x0-$desc_x1 \
  -pin_names [port_names {scan_en scan_in* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_io_pin_constraint -region bottom:[expr {$centre_x - 15 * $die_margin}]-[expr {$centre_x + 15 * $die_margin}] \
  -pin_names [port_names {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance $pin_pitch

# RECORD
set record [open $build/outline.txt w]
puts $record [format "partition                    %10.2f x %.2f um (LEF)" $ant_width $ant_height]
puts $record [format "profile memory               %10.2f x %.2f um (LEF)" $prof_width $prof_height]
puts $record [format "north strip cells after scan %10.0f um2" $north_area]
puts $record [format "south strip cells after scan %10.0f um2" $south_area]
puts $record [format "north rows needed at %.0f%%     %10.0f um2" [expr {100 * $utilization}] $north_needed]
puts $record [format "north strip rows             %10.0f um2" $north_rows]
puts $record [format "channels                     %10.2f um (x), %.2f um (y)" $channel_x $channel_y]
puts $record [format "north strip                  %10.2f um tall" $north_strip]
puts $record [format "south strip                  %10.2f um tall" $south_strip]
puts $record [format "shoulders                    %10.2f um wide" $shoulder]
puts $record [format "die                          %10.2f x %.2f um" $die_x1 $die_y1]
puts $record [format "aspect ratio                 %10.3f (width over height)" [expr {$die_x1 / $die_y1}]]
close $record
puts [read [open $build/outline.txt]]

write_db $build/floorplan.odb
