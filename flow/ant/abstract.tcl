# Views of the routed antenna partition for the top: Liberty of one corner, the LEF and the netlist.
#
# One corner a session (PRACH_CORNER = slow, typical or fast), so that no view takes another
# corner's delays. The SDC is read without its port drivers: the top's own cells drive these
# pins, and a driver in the view would be counted twice.
#
# The views of the routed partition are timed as the sign-off times the partition, so that the
# top's stages, its sign-off and the flat timing of both levels read the same delays: the
# sign-off's Liberty of the corner, and the wires as OpenROAD's extraction reads them at nominal
# (the ABSTRACT_SPEF file, from flow/common/stage_timing.tcl) with their capacitance scaled for
# the corner (flow/common/corner_wires.tcl). Views written on the layout tool's own extraction
# and the kit's Liberty at nominal wires read one path from a partition output into a top clock
# gate's enable 0.10 ns better at the slow corner than the flat timing of both netlists did.
#
# The LEF obstructs Metal1 to Metal5 over the whole partition, which routes its signals there,
# and on TopMetal1 only its own supply straps, which are its supply pins: the top routes over
# the partition on TopMetal1 between them. On Metal2 and Metal4, the layers of the signal pins,
# the obstruction stops at the pins' length from the north edge, so that the top's wires reach
# the pins there; the partition keeps its own wires on those layers out of that band
# (flow/ant/floorplan.tcl, section PIN BAND).
#
# ANT_ABSTRACT_STAGE names the stage whose database is read: final (the routed partition, the
# default) or place, for a top that starts before the partition is routed, whose views are timed
# on the placement's estimated wires with the kit's Liberty. ABSTRACT_DB, ABSTRACT_SPEF and
# ABSTRACT_OUT, when set, name the routed database, its nominal SPEF and the views' folder (the
# partition after its ECO).

source flow/common/kit.tcl
source flow/common/corner_wires.tcl
source tools/view_hooks.tcl

set corner $::env(PRACH_CORNER)
set stage final
if {[info exists ::env(ANT_ABSTRACT_STAGE)]} {
    set stage $::env(ANT_ABSTRACT_STAGE)
}
set database build/prach_ant/$stage/$stage.odb
set nominal build/prach_ant/abstract/timing/nominal.spef
set out build/prach_ant/abstract
if {[info exists ::env(ABSTRACT_DB)]} {
    set database $::env(ABSTRACT_DB)
    set nominal $::env(ABSTRACT_SPEF)
    set out $::env(ABSTRACT_OUT)
}
file mkdir $out

read_kit_lefs
set ::prach_abstract 1
if {$stage eq "place"} {
    read_kit_liberty $corner
    read_db $database
    set ::clock_tree_built 0
    read_sdc flow/sdc/prach_ant.func.sdc
    set_kit_wire_rc
    estimate_parasitics -placement
} else {
    read_signoff_liberty $corner
    read_db $database
    time_by_tables_alone
    set spef [write_corner_spef $nominal $corner $out/prach_ant_$corner.spef]
    read_spef $spef
    # The wires are read again after the constraints, whose port budgets ask for arrivals
    # before the loads are set, as the sign-off does.
    set ::clock_tree_built 1
    read_sdc flow/sdc/prach_ant.func.sdc
    read_spef $spef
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
    # the pins' length; the partition's band free of its own wires is 2.0 um deep
    set pin_depth 1.68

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
