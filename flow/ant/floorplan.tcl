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
# Outline. The starting utilization is the standard-cell area at synthesis over the core area
# that is free of the SRAMs and their halos: 52.1%. Every size below derives from the synthesized
# area of the units that fill each part (build/prach_ant/synth/units/unit_cells.txt):
#   column width   = widest SRAM + two halos
#   ingest band    = area of the ingest units / (column width x local density)
#   butterfly gap  = area of the butterfly and bank units / (column width x local density)
#   core height    = the three SRAMs, each with a halo above and below, + band + gap
#   free target    = cell area at synthesis / 52.1%
#   logic column   = (free target - free area in the macro column) / core height,
#                    but at least as wide as the pins need on two layers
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

# PLAN FIGURES
# utilization: standard-cell area at synthesis over the free core area; 52.1% keeps the outline
#   of 889.44 x 967.68 um, on which the top's floorplan and the die area goal stand, with the
#   ingest's cells of the stored-occasion and short-burst rules (410 um2 more, which at 52% took
#   one site more)
# local_density: the same ratio inside the ingest band and the butterfly gap, which leaves room
#   for the scan flip-flops, the clock tree and timing repair
set utilization 0.521
set local_density 0.60
set die_margin 10.0
set halo 10.0
set site_width 0.48
set row_height 3.78
set vertical_pin_layers {Metal2 Metal4}
set pin_track 0.48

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
# Standard cells of the flat netlist, and the flip-flops that the scan step enlarges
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
set scan_area [expr {$cell_area + $flops * $flop_growth}]

# UNIT AREAS
# Area of each unit from the synthesis that keeps the units apart, without the SRAMs inside it,
# scaled to the flat netlist's area.
set unit_area [dict create]
set units_file [open build/prach_ant/synth/units/unit_cells.txt]
foreach line [lrange [split [read $units_file] "\n"] 1 end] {
    if {[llength $line] == 4 && [string match u_* [lindex $line 0]]} {
        dict set unit_area [lindex $line 0] [lindex $line 3]
    }
}
close $units_file
foreach macro [find_macros *] {
    set unit [lindex [split [$macro getName] .] 0]
    lassign [master_size $macro] width height
    dict set unit_area $unit [expr {[dict get $unit_area $unit] - $width * $height}]
}
set units_total [tcl::mathop::+ {*}[dict values $unit_area]]
proc units_area {patterns} {
    global unit_area units_total cell_area
    set sum 0.0
    dict for {unit area} $unit_area {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                set sum [expr {$sum + $area}]
                break
            }
        }
    }
    return [expr {$sum * $cell_area / $units_total}]
}
# The ingest logic and the ingest buffer's wrapper fill the band under the ingest buffer's pins;
# the butterfly and the banks' wrappers fill the gap between the banks' pins.
set band_area [units_area {u_ingest*}]
set gap_area [units_area {u_bfly* u_bank*}]

# MACRO COLUMN
set column_width [expr {max($ingest_width, $bank0_width, $bank1_width) + 2 * $halo}]
set ingest_band [expr {$band_area / ($column_width * $local_density)}]
set butterfly_gap [expr {$gap_area / ($column_width * $local_density)}]
set core_height [expr {$ingest_height + $bank0_height + $bank1_height + 6 * $halo + $ingest_band + $butterfly_gap}]
set sram_blocked [expr {($ingest_width + 2 * $halo) * ($ingest_height + 2 * $halo) \
    + ($bank0_width + 2 * $halo) * ($bank0_height + 2 * $halo) \
    + ($bank1_width + 2 * $halo) * ($bank1_height + 2 * $halo)}]
set column_free [expr {$column_width * $core_height - $sram_blocked}]

# LOGIC COLUMN
# Every port on the north edge above the logic column, on two upright layers, one track apart
set ports [llength [[ord::get_db_block] getBTerms]]
set pin_width [expr {$ports * $pin_track / [llength $vertical_pin_layers] + 2 * $halo}]
set free_target [expr {$cell_area / $utilization}]
set logic_width [expr {max(($free_target - $column_free) / $core_height, $pin_width)}]
set core_width [expr {$column_width + $logic_width}]

# Rows and sites are whole numbers, so the core is rounded up to them
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $rows * $row_height}]]
set die_box [list 0 0 [expr {2 * $margin_x + $sites * $site_width}] [expr {2 * $margin_y + $rows * $row_height}]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box
make_kit_tracks
align_tracks_to_rows

set core [[ord::get_db_block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [[ord::get_db_block] getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

# MACRO COLUMN
# Each SRAM is placed by its lower-left corner on the site grid, the ingest buffer and bank 0
# from the north edge down, bank 1 on the south edge; the butterfly gap is what lies between.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set column_x [snap [expr {$core_lx + $halo}] $site_width]
set ingest_y [snap [expr {$core_uy - $halo - $ingest_height}] $row_height]
set bank0_y [snap [expr {$ingest_y - 2 * $halo - $ingest_band - $bank0_height}] $row_height]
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
# On the north edge above the logic column, which lies toward the top's centre channel, on both
# upright layers, so that the top's wires come straight down to them. The powers (pwr_*) go out
# nearest the east edge, beside the pair adder and combiner of the top; the other ports take the
# rest of the logic column's edge. Each group gets a share of the edge by its number of bits.
set pin_start [expr {$core_lx + $column_width}]
set pin_end [expr {$core_ux - $halo}]
set power_ports {}
set other_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match pwr_* [$bterm getName]]} {
        lappend power_ports [$bterm getName]
    } else {
        lappend other_ports [$bterm getName]
    }
}
set power_start [expr {$pin_end - ($pin_end - $pin_start) * [llength $power_ports] / $ports}]
set_io_pin_constraint -pin_names $other_ports -region top:$pin_start-$power_start
set_io_pin_constraint -pin_names $power_ports -region top:$power_start-$pin_end
# Pins on the two layers stand over each other one track apart, so each pin's via to Metal3 must
# find a place of its own along the pin: pins of 0.72 um left a row of Metal3 landings at one
# height that broke the Metal3 spacing between neighbours (62 violations the router could not
# clear, RTL of 6fce24d); pins of 1.68 um route clean.
set pin_length 1.68
set_pin_length -ver_length $pin_length
place_pins -hor_layers Metal3 -ver_layers $vertical_pin_layers -min_distance 1 -min_distance_in_tracks

# PIN BAND
# The top's wires come down onto the pins through a band along the north edge that its view of
# the partition leaves open on the pin layers (the views' LEF obstructs Metal2 and Metal4 only
# below the pins' length). The partition keeps its own Metal2 and Metal4 wires out of a band
# somewhat deeper than that, except in the pins' own columns, where a pin meets its wire from
# below: a partition wire that ran along the edge there touched a top wire (lvs of the top on
# the layout of 84b1606).
set pin_band [expr {$pin_length + 0.32}]
set block [ord::get_db_block]
set die [$block getDieArea]
set band_y0 [expr {[$die yMax] - [dbu $pin_band]}]
set band_y1 [$die yMax]
set band_obstructions 0
foreach layer_name $vertical_pin_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set columns {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend columns [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set x [$die xMin]
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column column_x0 column_x1
        if {$column_x0 > $x} {
            odb::dbObstruction_create $block $layer $x $band_y0 $column_x0 $band_y1
            incr band_obstructions
        }
        set x [expr {max($x, $column_x1)}]
    }
    if {$x < [$die xMax]} {
        odb::dbObstruction_create $block $layer $x $band_y0 [$die xMax] $band_y1
        incr band_obstructions
    }
}
puts "pin band: $band_obstructions obstructions on [join $vertical_pin_layers { and }], [format %.2f $pin_band] um deep"
if {$band_obstructions == 0} {
    error "floorplan: no pin band obstruction made"
}

# RECORD
set core_free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $sram_blocked}]
set gap [expr {$bank0_y - $bank1_y - $bank1_height - 2 * $halo}]
set record [open $out/outline.txt w]
# One line of arithmetic: a label, the formula with its figures, and the result
proc record_line {channel label formula result unit} {
    puts $channel [format "  %-14s %-52s = %10s %s" $label $formula $result $unit]
}
puts $record "CELL AREA"
puts $record [format "  standard cells at synthesis     %10.0f um2" $cell_area]
puts $record [format "  flip-flops                      %10d, each %.2f um2 larger as scan flip-flops" $flops $flop_growth]
puts $record [format "  standard cells after scan       %10.0f um2" $scan_area]
puts $record [format "  SRAMs                           %10.0f um2, %.0f um2 with %.0f um halos" $sram_area $sram_blocked $halo]
puts $record "MACRO COLUMN"
record_line $record "column width" [format "%.2f + 2 x %.0f" [expr {max($ingest_width, $bank0_width, $bank1_width)}] $halo] \
    [format %.2f $column_width] um
record_line $record "ingest band" [format "%.0f um2 / (%.2f x %.2f)" $band_area $column_width $local_density] \
    [format %.2f $ingest_band] um
record_line $record "butterfly gap" [format "%.0f um2 / (%.2f x %.2f)" $gap_area $column_width $local_density] \
    [format %.2f $butterfly_gap] um
record_line $record "core height" [format "%.2f + %.2f + %.2f + 6 x %.0f + %.2f + %.2f" \
    $ingest_height $bank0_height $bank1_height $halo $ingest_band $butterfly_gap] [format %.2f $core_height] um
record_line $record "column free" [format "%.2f x %.2f - %.0f" $column_width $core_height $sram_blocked] \
    [format %.0f $column_free] um2
puts $record "LOGIC COLUMN"
record_line $record "free target" [format "%.0f um2 / %.3f" $cell_area $utilization] [format %.0f $free_target] um2
record_line $record "by area" [format "(%.0f - %.0f) / %.2f" $free_target $column_free $core_height] \
    [format %.2f [expr {($free_target - $column_free) / $core_height}]] um
record_line $record "by pins" [format "%d x %.2f / %d layers + 2 x %.0f" $ports $pin_track [llength $vertical_pin_layers] $halo] \
    [format %.2f $pin_width] um
record_line $record "logic column" "the larger" [format %.2f $logic_width] um
puts $record "OUTLINE (rounded up to whole sites and rows)"
puts $record [format "  core           %.2f x %.2f um (%d sites x %d rows)" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $sites $rows]
puts $record [format "  die            %.2f x %.2f um" $die_width $die_height]
puts $record [format "  ingest band    %.2f um, butterfly gap %.2f um between the halos" \
    [expr {$ingest_y - $bank0_y - $bank0_height - 2 * $halo}] $gap]
puts $record [format "  pins           %d on %s, x %.1f to %.1f um; pwr_* (%d) from %.1f um" \
    $ports [join $vertical_pin_layers " and "] $pin_start $pin_end [llength $power_ports] $power_start]
puts $record [format "UTILIZATION (of the core free of SRAMs and halos, %.0f um2)" $core_free]
record_line $record "at synthesis" [format "%.0f / %.0f" $cell_area $core_free] [format %.1f [expr {100.0 * $cell_area / $core_free}]] %
record_line $record "after scan" [format "%.0f / %.0f" $scan_area $core_free] [format %.1f [expr {100.0 * $scan_area / $core_free}]] %
close $record
puts [read [open $out/outline.txt]]

write_db $out/floorplan.odb
