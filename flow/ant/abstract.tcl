# Views of the routed antenna partition for the top: Liberty of one corner, the LEF and the netlist.
#
# One corner a session (PRACH_CORNER = slow, typical or fast), so that no view takes another
# corner's delays. The SDC is read without its port drivers: the top's own cells drive these
# pins, and a driver in the view would be counted twice. Delays come from the extracted wires.
#
# The LEF obstructs Metal1 to Metal5 over the whole partition, which routes its signals there,
# and on TopMetal1 only its own supply straps, which are its supply pins: the top routes over
# the partition on TopMetal1 between them. On Metal2 and Metal4, the layers of the signal pins,
# the obstruction stops short of the north edge, so that the top's wires reach the pins there.
#
# ANT_ABSTRACT_STAGE names the stage whose database is read: final (the routed partition, the
# default) or place, for a top that starts before the partition is routed.

source flow/common/kit.tcl

set corner $::env(PRACH_CORNER)
set out build/prach_ant/abstract
file mkdir $out

set stage final
if {[info exists ::env(ANT_ABSTRACT_STAGE)]} {
    set stage $::env(ANT_ABSTRACT_STAGE)
}

read_kit_lefs
read_kit_liberty $corner
read_db build/prach_ant/$stage/$stage.odb
set ::prach_abstract 1
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    extract_for_timing $kit_platform/rcx_patterns.rules
}

# LIBERTY
write_timing_model -library_name prach_ant_$corner -cell_name prach_ant $out/prach_ant_$corner.lib

# LEF and netlist, once, in the session of the slow corner
if {$corner eq "slow"} {
    write_verilog $out/prach_ant.v
    write_abstract_lef $out/prach_ant.raw.lef

    set die [[ord::get_db_block] getDieArea]
    set width [microns [expr {[$die xMax] - [$die xMin]}]]
    set height [microns [expr {[$die yMax] - [$die yMin]}]]
    set pin_depth 1.0

    set raw [open $out/prach_ant.raw.lef]
    set text [read $raw]
    close $raw
    set obs_start [string first "  OBS" $text]
    set macro_end [string first "END prach_ant" $text]
    if {$obs_start < 0 || $macro_end < 0} {
        error "abstract: unexpected layout of the written LEF"
    }
    set lef [open $out/prach_ant.lef w]
    puts -nonewline $lef [string range $text 0 [expr {$obs_start - 1}]]
    puts $lef "  OBS"
    foreach layer {Metal1 Metal3 Metal5} {
        puts $lef "    LAYER $layer ;"
        puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $height]
    }
    foreach layer {Metal2 Metal4} {
        puts $lef "    LAYER $layer ;"
        puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width [expr {$height - $pin_depth}]]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        puts $lef "    LAYER $via ;"
        puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width $height]
    }
    puts $lef "  END"
    puts -nonewline $lef [string range $text $macro_end end]
    close $lef
    file delete $out/prach_ant.raw.lef
}
