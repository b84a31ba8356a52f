# Setup and hold of a stage's layout as the sign-off times it, in OpenROAD from the stage's DEF:
# the wires extracted once at nominal with the kit's rules and the technology LEF's via
# resistances, their capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
# and one session for each mode and corner, with only that corner's Liberty loaded (cells,
# memories and, at the top, the partition's view of that corner).
#
# The layout tool's own extraction reads up to 14% more capacitance than this on the top's long
# wires over the partitions. With that extraction and both corners in one session, the top's ECO
# stage read its hold at -0.049 ns where the sign-off read +0.014 ns on the same layout.

# STAGE_STEP extract writes STAGE_OUT/nominal.spef from STAGE_DEF. STAGE_STEP time reads it for
# STAGE_MODE and STAGE_CORNER (slow, typical or fast) and writes STAGE_OUT/MODE_CORNER.txt.

source flow/common/kit.tcl
source flow/top/corners.tcl

set level $::env(STAGE_LEVEL)
set out $::env(STAGE_OUT)
file mkdir $out

proc read_stage_layout {level} {
  read_kit_lefs
  if {$level eq "prach_top"} {
    read_lef -library $::env(ANT_ABSTRACT)/prach_ant.lef
  }
  read_def $::env(STAGE_DEF)
}

# EXTRACTION
if {$::env(STAGE_STEP) eq "extract"} {
  read_stage_layout $level
  set tech [ord::get_db_tech]
  dict for {name ohms} [technology_cut_resistances] {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file [top_extraction_rules]
  write_spef $out/nominal.spef
  exit
}

# CORNER PARASITICS
set corner $::env(STAGE_CORNER)
set mode $::env(STAGE_MODE)
array set capacitance_scale {slow 1.12 typical 1 fast 0.88}
set channel [open $out/nominal.spef]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" text]} {
  error "stage_timing: no C_UNIT line in $out/nominal.spef"
}
set spef $out/${mode}_$corner.spef
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text

# TIMING
set views {}
if {$level eq "prach_top"} {
  set views [list $::env(ANT_ABSTRACT)/prach_ant_$corner.lib]
}
read_signoff_liberty $corner $views
read_stage_layout $level
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/sdc/$level.$mode.sdc

# The sign-off's analysis: clocks propagated, on-chip variation, recovery, removal and clock
# gating checks. The wires are read again, since the port budgets' arrivals, which the
# constraints ask for, keep each net's reduced model from before the loads were set.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $out/${mode}_$corner.txt w]
puts $channel "level $level mode $mode corner $corner"
puts $channel [format "setup_ns %.6f" $setup]
puts $channel [format "hold_ns %.6f" $hold]
close $channel
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/${mode}_${corner}_hold.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/${mode}_${corner}_setup.rpt
file delete $spef
puts "stage timing: $level $mode $corner setup [format %.3f $setup] hold [format %.3f $hold]"
