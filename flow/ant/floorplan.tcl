# Floorplan of the antenna partition: outline, rows, macro column and pins.
#
# Local frame of u_ant0, pins on the north edge. The data enter at the north edge, are written
# into the ingest buffer, loaded into the two banks and transformed between them, and leave as
# powers at the north edge again. So the west holds a column of the three SRAMs, from north to
# south: the ingest buffer (pins facing south, onto the ingest logic), bank 0 (pins facing south)
# and bank 1 (pins facing north), both banks' pins facing the butterfly between them. The east
# holds the logic column: Zadoff-Chu generator, energy detector, sequencer, readout and port
# registers, under the pins.
#
# Outline. The core's height is the macro column's: the three SRAMs, the ingest logic band, the
# butterfly gap and the halos. Its width follows from the standard-cell area at the starting
# utilization of 52%:
#   free area  = (synthesized cell area + scan flip-flop growth) / 0.52
#   core area  = free area + SRAM area with halos
#   core width = core area / core height
# but at least the macro column and a logic column under the pins: every port bit takes two
# Metal4 tracks (0.96 um) on the north edge, and half as much again is left between groups.
# The numbers of a run are written to build/prach_ant/floorplan/outline.txt.

source flow/common/kit.tcl

set out build/prach_ant/floorplan
file mkdir $out

read_kit_lefs
read_kit_liberty slow
read_verilog build/prach_ant/synth/synth.v
link_design prach_ant
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc

# PLAN FIGURES (um)
set utilization 0.52
set die_margin 10.0
set halo 10.0
set ingest_band 120.0
set butterfly_gap 240.0

# SRAMS BY QUERY
set ingest_mem [find_one_macro *ingest_mem*]
set bank0_mem [find_one_macro *bank0_mem*]
set bank1_mem [find_one_macro *bank1_mem*]

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size $ingest_mem] ingest_width ingest_height
lassign [master_size $bank0_mem] bank0_width bank0_height
lassign [master_size $bank1_mem] bank1_width bank1_height

# CELL AREA
# The scan step swaps every flip-flop for the larger scan flip-flop, so its growth is counted now.
set db [ord::get_db]
set flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set flop_growth [expr {[microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]] \
    - [microns [$flop getWidth]] * [microns [$flop getHeight]]}]
set cell_area 0.0
set flops 0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
        incr flops
    }
}
set placed_area [expr {$cell_area + $flops * $flop_growth}]

# OUTLINE
set ports [llength [[ord::get_db_block] getBTerms]]
set least_logic_width [expr {1.5 * $ports * 2 * 0.48}]
set column_width [expr {max($ingest_width, $bank0_width, $bank1_width) + 2 * $halo}]
set core_height [expr {$ingest_height + $ingest_band + $bank0_height + $butterfly_gap + $bank1_height + 2 * $halo}]
set sram_blocked [expr {($ingest_width + 2 * $halo) * ($ingest_height + 2 * $halo) \
    + ($bank0_width + 2 * $halo) * ($bank0_height + 2 * $halo) \
    + ($bank1_width + 2 * $halo) * ($bank1_height + 2 * $halo)}]
set core_area [expr {$placed_area / $utilization + $sram_blocked}]
set core_width [expr {max($core_area / $core_height, $column_width + $least_logic_width)}]

# Rows and sites are whole numbers, so the core is rounded up to them
set site_width 0.48
set row_height 3.78
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $rows * $row_height}]]
set die_box [list 0 0 [expr {2 * $margin_x + $sites * $site_width}] [expr {2 * $margin_y + $rows * $row_height}]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box
make_kit_tracks
align_tracks

set core [[ord::get_db_block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [[ord::get_db_block] getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

# MACRO COLUMN
# Each SRAM is placed by its lower-left corner on the site grid, from the north edge down.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set column_x [snap [expr {$core_lx + $halo}] $site_width]
set ingest_y [snap [expr {$core_uy - $halo - $ingest_height}] $row_height]
set bank0_y [snap [expr {$ingest_y - $ingest_band - $bank0_height}] $row_height]
set bank1_y [snap [expr {$core_ly + $halo}] $row_height]
place_macro -macro_name [$ingest_mem getName] -location [list $column_x $ingest_y] -orientation R0
place_macro -macro_name [$bank0_mem getName] -location [list $column_x $bank0_y] -orientation R0
place_macro -macro_name [$bank1_mem getName] -location [list $column_x $bank1_y] -orientation MX
foreach inst [list $ingest_mem $bank0_mem $bank1_mem] {
    $inst setPlacementStatus FIRM
}

# HALOS
# No rows within the halo of an SRAM. On the pin edges the channel is kept half empty, so that
# the SRAM pins, which lie on Metal2 at close pitch, have room to leave.
cut_rows -halo_width_x $halo -halo_width_y $halo
set pin_channel 20.0
proc pin_channel_blockage {inst edge depth} {
    set box [$inst getBBox]
    set lx [microns [$box xMin]]
    set ux [microns [$box xMax]]
    if {$edge eq "south"} {
        set y1 [expr {[microns [$box yMin]] - $depth}]
        set y2 [microns [$box yMin]]
    } else {
        set y1 [microns [$box yMax]]
        set y2 [expr {[microns [$box yMax]] + $depth}]
    }
    create_blockage -region [list $lx $y1 $ux $y2] -max_density 50
}
pin_channel_blockage $ingest_mem south $pin_channel
pin_channel_blockage $bank0_mem south $pin_channel
pin_channel_blockage $bank1_mem north $pin_channel

# PINS
# On the north edge over the logic column, in the east half, toward the top's centre channel;
# on Metal4, upright, so that the top's wires come straight down to them.
set pin_start [expr {max($die_width / 2.0, $column_x + $ingest_width + $halo)}]
set pin_end [expr {$die_width - 2 * $die_margin}]
set_io_pin_constraint -pin_names [get_ports *] -region top:$pin_start-$pin_end
place_pins -hor_layers Metal3 -ver_layers Metal4

# RECORD
set record [open $out/outline.txt w]
puts $record [format "synthesized cell area    %10.0f um2" $cell_area]
puts $record [format "flip-flops               %10d (scan growth %.2f um2 each)" $flops $flop_growth]
puts $record [format "cell area after scan     %10.0f um2" $placed_area]
puts $record [format "SRAM area                %10.0f um2, %.0f um2 with halos" $sram_area $sram_blocked]
puts $record [format "core at %.0f%%              %10.1f x %.1f um" [expr {100 * $utilization}] [expr {$core_area / $core_height}] $core_height]
puts $record [format "least logic column       %10.1f um for %d port bits" $least_logic_width $ports]
puts $record [format "core from the plan       %10.1f x %.1f um" $core_width $core_height]
puts $record [format "core                     %10.1f x %.1f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $record [format "die                      %10.1f x %.1f um" $die_width $die_height]
puts $record [format "utilization of free area %10.1f %%" [expr {100.0 * $placed_area / (($core_ux - $core_lx) * ($core_uy - $core_ly) - $sram_blocked)}]]
close $record
puts [read [open $out/outline.txt]]

write_db $out/floorplan.odb
