# Hand-off views of the routed top for chip integration: Liberty of one corner, and in the slow
# corner's session the LEF abstract, the netlist and the SPEF.
#
# One corner a session (PRACH_CORNER = slow, typical or fast), so that no view takes another
# corner's delays. Each session reads the kit's cells and SRAMs and the partition's timing view of
# its corner. The SDC is the functional one, read without its set_driving_cell line: the chip's
# own cells drive these pins, and a driver in the view would be counted twice. Delays come from
# the wires extracted from the routed database. The kit's extraction rules are nominal only, so
# the one SPEF serves every corner.
#
# The LEF blocks every layer that the top uses over the whole die, so that the chip routes no
# wire across it; its pins are the signal pins on the die's edges and the VDD and VSS straps on
# TopMetal2.

source flow/common/kit.tcl
source flow/top/corners.tcl

set corner $::env(PRACH_CORNER)
set abstract $::env(ANT_ABSTRACT)
set out $::env(TOP_BUILD)/views
file mkdir $out

# CONSTRAINTS without the port drivers
set source [open flow/sdc/prach_top.func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {$dropped != 1} {
    error "views: expected one set_driving_cell line in the functional SDC, found $dropped"
}
set sdc $out/prach_top.views_$corner.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/top/views.tcl: flow/sdc/prach_top.func.sdc without its set_driving_cell line."
puts -nonewline $channel [join $kept "\n"]
close $channel

read_kit_liberty $corner [list $abstract/prach_ant_$corner.lib]
read_db $::env(TOP_BUILD)/final/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_top_wire_rc
extract_for_timing [top_extraction_rules]

# LIBERTY
write_timing_model -library_name prach_top_$corner -cell_name prach_top $out/prach_top_$corner.lib

# LEF, netlist and SPEF, once, in the session of the slow corner
if {$corner eq "slow"} {
    write_spef $out/prach_top.spef
    write_abstract_lef -bloat_occupied_layers $out/prach_top.lef
    write_verilog $out/prach_top.v
}
