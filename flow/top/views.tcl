# Hand-off views of the routed top for chip integration: Liberty of one corner, and in the slow
# corner's session the LEF abstract, the netlist and the SPEF.
#
# One corner a session (PRACH_CORNER = slow, typical or fast), so that no view takes another
# corner's delays. Each session reads the kit's cells and SRAMs and the partition's timing view of
# its corner. The SDC is the functional one, read without its set_driving_cell line: the chip's
# own cells drive these pins, and a driver in the view would be counted twice. Delays come from
# the wires as the sign-off extracts them, which the ECO stage's timing wrote at nominal, with
# their capacitance scaled as the sign-off scales it at each corner (1.12 slow, 0.88 fast;
# flow/common/corner_wires.tcl).
#
# The LEF blocks every layer that the top uses over the whole die, so that the chip routes no
# wire across it; its pins are the signal pins on the die's edges and the VDD and VSS straps on
# TopMetal2.

source flow/common/kit.tcl
source flow/top/corners.tcl
source flow/common/corner_wires.tcl
source tools/view_hooks.tcl

set corner $::env(PRACH_CORNER)
set abstract $::env(ANT_ABSTRACT)
# VIEWS_DB, VIEWS_SPEF and VIEWS_OUT name the routed database, the nominal SPEF of its wires and
# the folder of the views; they default to the frozen top's.
set database $::env(TOP_BUILD)/final/final.odb
set nominal $::env(TOP_BUILD)/eco/timing/nominal.spef
set out $::env(TOP_BUILD)/views
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
    set nominal $::env(VIEWS_SPEF)
    set out $::env(VIEWS_OUT)
}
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

read_signoff_liberty $corner [list $abstract/prach_ant_$corner.lib]
read_db $database
time_by_tables_alone

# WIRES OF THE CORNER
set spef [write_corner_spef $nominal $corner $out/prach_top_$corner.spef]
read_spef $spef

# The wires are read again after the constraints, whose port budgets ask for arrivals before
# the loads are set, as the sign-off does.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# LIBERTY
write_timing_model -library_name prach_top_$corner -cell_name prach_top $out/prach_top_$corner.lib

# LEF and netlist, once, in the session of the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/prach_top.lef
    write_verilog $out/prach_top.v
}
