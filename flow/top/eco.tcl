# ECO on the routed top: the last misses of the route stage, mended on the routed database.
#
# Two kinds of miss were left in the runs of this stage's introduction, each seen in the route
# stage's own reports and in sign-off runs on its layout:
# - hold delay cells in front of a memory input that stand in the free rows up to 400 um from
#   the memory's pin, whose weak output then breaks the memory's slew limit;
# - outputs over their load limit on the long wires that cross the partitions on TopMetal1,
#   which the sign-off's extraction loads more than the flow's default one.
# The router's violations, if any are left, are mended last. Only the cells and wires that
# these touch change.

source flow/common/kit.tcl
source flow/top/corners.tcl
source flow/top/fences.tcl

set build $::env(TOP_BUILD)/eco
set abstract $::env(ANT_ABSTRACT)
file mkdir $build

read_top_corners $abstract
read_db $::env(TOP_BUILD)/route/route.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
aim_at_signoff
set_top_rules

set block [ord::get_db_block]
set fences [top_fences]
set records {}

# HOLD CELLS AT THE MEMORY PINS
# A delay cell or hold buffer that drives one memory input is moved to that pin (the legalizer
# takes it to the nearest free site beside the memory), so that it drives a short wire; the
# strong cell in front of it takes the long one. Both nets are routed again. On the layout of
# 6eef453 the hold repair of the global-route stage had put drive-1 hold buffers on nine data
# inputs of u_prof1_mem below the memory's capture column, 780 um from their pins: 1.45 ns of
# slew at the slow corner against 0.595, with 0.8 ns of hold slack at the fast corner.
set moved_nets {}
set moved 0
foreach memory [find_macros *_mem*] {
  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![string match sg13g2_dlygate* [[$cell getMaster] getName]] && ![string match hold* [$cell getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$cell getLocation] cell_x cell_y
    if {abs($pin_x - $cell_x) + abs($pin_y - $cell_y) < [dbu 40]} continue
    # The place 10 um out from the memory's edge at the pin, which lies in the memory's capture
    # column, so that the cell joins that fence and is legalized there: placed on the pin itself,
    # on the memory's edge, it joined no fence, and the legalizer took 17 cells back to 820 um
    # from their pins.
    set box [$memory getBBox]
    set master [$cell getMaster]
    set x $pin_x
    set y $pin_y
    if {$pin_x <= [$box xMin] + [dbu 1]} {
      set x [expr {[$box xMin] - [dbu 10] - [$master getWidth]}]
    } elseif {$pin_x >= [$box xMax] - [dbu 1]} {
      set x [expr {[$box xMax] + [dbu 10]}]
    } elseif {$pin_y <= [$box yMin] + [dbu 1]} {
      set y [expr {[$box yMin] - [dbu 10] - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + [dbu 10]}]
    }
    $cell setLocation $x $y
    foreach cell_iterm [$cell getITerms] {
      set cell_net [$cell_iterm getNet]
      if {$cell_net ne "NULL" && ![$cell_net isSpecial] && $cell_net ni $moved_nets} {
        lappend moved_nets $cell_net
      }
    }
    incr moved
  }
}
puts "eco: $moved delay cells and hold buffers moved to the memory pins that they drive"
lappend records "delay cells and hold buffers moved to memory pins: $moved"
if {$moved > 0} {
  global_route -start_incremental
  join_fences $fences
  detailed_placement
  foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_within_time $build/drc_moves.rpt 1 1200
}

# LONG NETS OVER THE LOAD BOUND
# The bound of 0.4 pF on every output (set_top_rules) holds on the estimated wires of the stages
# before routing, and a driver whose own load limit is higher is not held to it by the repairs;
# extracted, some long nets come out over it. On the layout of 10ed455 one net of 1.85 mm along
# the south strip, from one drive-4 buffer, read 0.459 pF in this stage's extraction and its
# driver's Metal1 carried 1.006 of the current density limit at the slow corner; on the layout
# of 6eef453 a drive-16 repeater drove 2.2 mm to a partition pin (1.403 of the limit) and one
# clock tree net spanned the die between the shoulders (1.337). Each signal net whose extracted
# load exceeds the bound (0.4 pF at the slow corner, 0.357 pF in this stage's nominal
# extraction) is cut into pieces of about 0.3 pF: drive-4 buffers stand evenly on a way from its
# driver to its farthest load (below), and each load hangs on the nearest of the driver and the
# buffers. This runs before the repair rounds below, which then see the new wires. A second cut
# after the repairs, with no repair round behind it, was tried on the layout of 6fe1986: the
# stage's setup fell from +0.167 ns (the route stage) to -0.287 ns, a cut buffer taking 0.73 ns
# on the path from u_ant3/go_ready to the gate, and to -0.964 ns when nets with little slack
# were left out of it, since then a drive-1 repair buffer kept 0.5 pF. Clock nets are counted, not cut: in a build that cut that clock net with two drive-8
# buffers, the registers behind it were clocked 0.5 ns later at the fast corner, and the
# stage's timing read setup at -0.115 ns (slow) and hold at -0.116 ns (fast) across the
# partition pins.
proc nets_over_load_bound {block bound} {
  extract_for_timing [top_extraction_rules] 1
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set timing_net [get_nets -quiet [$net getName]]
    if {$timing_net eq ""} {
      error "eco: no timing net [$net getName]"
    }
    set load [get_property $timing_net capacitance]
    if {$load > $bound} {
      lappend nets [list $net $load]
    }
  }
  return $nets
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no timing pin $name"
  }
  return $pin
}

# The cut places: PIECES - 1 points at even steps along a way from FROM to TO. Of the two
# L-shaped ways and the straight line, the one with the fewest points over a macro is taken: a
# buffer over a partition joins the nearer strip's fence and is legalized there (join_fences),
# up to 900 um from its place, while the L-shaped ways follow the strips and shoulders around the
# partition array, where the rows are. The channels between the partitions hold no cells
# (floorplan.tcl), so a net from one strip straight across the array to a partition's pins
# keeps its whole crossing behind one driver.
proc point_over_macro {point} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[lindex $point 0] > [$box xMin] && [lindex $point 0] < [$box xMax] && [lindex $point 1] > [$box yMin] && [lindex $point 1] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc along_way {corners fraction} {
  set total 0
  for {set k 1} {$k < [llength $corners]} {incr k} {
    set total [expr {$total + [manhattan [lindex $corners [expr {$k - 1}]] [lindex $corners $k]]}]
  }
  set left [expr {$total * $fraction}]
  for {set k 1} {$k < [llength $corners]} {incr k} {
    set a [lindex $corners [expr {$k - 1}]]
    set b [lindex $corners $k]
    set length [manhattan $a $b]
    if {$left <= $length || $k == [llength $corners] - 1} {
      set share [expr {$length > 0 ? double($left) / $length : 0.0}]
      return [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share)}] \
        [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share)}]]
    }
    set left [expr {$left - $length}]
  }
}

proc cut_places {from to pieces} {
  set ways [list \
    [list $from [list [lindex $from 0] [lindex $to 1]] $to] \
    [list $from [list [lindex $to 0] [lindex $from 1]] $to] \
    [list $from $to]]
  set best {}
  set best_over -1
  foreach way $ways {
    set points {}
    set over 0
    for {set k 1} {$k < $pieces} {incr k} {
      set point [along_way $way [expr {double($k) / $pieces}]]
      lappend points $point
      incr over [point_over_macro $point]
    }
    if {$best_over < 0 || $over < $best_over} {
      set best $points
      set best_over $over
    }
  }
  return $best
}

# The cut of every signal net over BOUND pF in this stage's extraction, routed; PASS names the
# report of the route and the records. Returns the number of nets cut.
proc cut_long_nets {bound pass} {
  global block fences build records
  set long_nets [nets_over_load_bound $block $bound]
  set rerouted {}
  global_route -start_incremental
  set clock_nets_over 0
  set cut_nets 0
  foreach entry $long_nets {
    lassign $entry net load
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: clock net [$net getName] ([format %.3f $load] pF) is over the load bound, and is not cut"
      incr clock_nets_over
      continue
    }
    incr cut_nets
    set pieces [expr {min(4, int(ceil($load / 0.3)))}]
    set cell sg13g2_buf_4
    set driver [$net getFirstOutput]
    set from [lrange [$driver getAvgXY] 1 2]
    set loads {}
    set farthest $from
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set at [lrange [$iterm getAvgXY] 1 2]
      lappend loads [list $iterm $at]
      if {[manhattan $from $at] > [manhattan $from $farthest]} {
        set farthest $at
      }
    }
    # Places of the buffers, the nearest to the driver first, and each load's nearest place
    # (0 is the driver)
    set places [list $from {*}[cut_places $from $farthest $pieces]]
    set hung [dict create]
    foreach entry_load $loads {
      lassign $entry_load iterm at
      set best 0
      for {set k 1} {$k < $pieces} {incr k} {
        if {[manhattan [lindex $places $k] $at] < [manhattan [lindex $places $best] $at]} {
          set best $k
        }
      }
      dict lappend hung $best [timing_pin $iterm]
    }
    # The farthest buffer first; each nearer one also drives the input of the one after it
    set next_input {}
    set made 0
    for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
      set pins [concat [expr {[dict exists $hung $k] ? [dict get $hung $k] : {}}] $next_input]
      if {[llength $pins] == 0} continue
      set place [lindex $places $k]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] -buffer_name long_net -net_name long_net]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set next_input [list [get_pins [get_full_name $buffer]/A]]
      incr made
      foreach buffer_iterm [$buffer_inst getITerms] {
        set buffer_net [$buffer_iterm getNet]
        if {$buffer_net ne "NULL" && ![$buffer_net isSpecial] && $buffer_net ni $rerouted} {
          lappend rerouted $buffer_net
        }
      }
    }
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
    puts "eco: [$net getName] ([$net getSigType], [format %.3f $load] pF, [format %.0f [microns [manhattan $from $farthest]]] um to its farthest load) gets $made buffers for [llength $loads] loads"
  }
  join_fences $fences
  detailed_placement
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {$cut_nets > 0} {
    route_within_time $build/drc_long_nets_[string map {" " _} $pass].rpt 1 1200
  }
  puts "eco: $pass: $cut_nets signal nets over [format %.3f $bound] pF cut, $clock_nets_over clock nets over it left"
  lappend records "$pass: signal nets over [format %.3f $bound] pF, each cut by buffers: $cut_nets"
  lappend records "$pass: clock nets over [format %.3f $bound] pF, left whole: $clock_nets_over"
  return $cut_nets
}

# The bound as this stage's nominal extraction reads it: the current density check reads the
# slow corner's wires, whose capacitance is 1.12 times the nominal.
set load_bound [expr {0.4 / 1.12}]
cut_long_nets $load_bound "before the repair rounds"

# LONG WIRES
# The sign-off's extraction loads the longest wires over the partitions more than the flow's:
# 315 fF where the flow read 290 fF on one of them, and up to 380 fF where the flow read
# 350 fF. Load is repaired to a quarter under each limit and slew to a tenth under it, with
# every net extracted exactly in each round: with the quick reading of the nets far from the
# limits, a trial of this stage kept hold buffers on a path from a south-row partition to the
# north strip that the exact reading then found 0.28 ns over its setup limit. Setup and hold
# keep 0.05 ns in hand. The repair rounds route what they change and keep a round only where
# it gains.
repair_routed_wires rounds 3 setup_margin 0.05 hold_margin 0.05 slew_margin 10 cap_margin 25 \
  rules [top_extraction_rules] exact 1 seed 1 seconds 900

# STRONGER DRIVERS
# Read as the sign-off loads the wires over the partitions (their obstructions taken for
# grounded metal), every buffer or inverter of drive 1 or 2 whose output carries over 85% of
# its load limit or over 100 fF takes the drive-4 cell of its kind, whose limit is four times
# higher. The setup slack of this session is not a guide here: on the layout of 6fe1986 a
# drive-1 repair buffer drove 0.5 pF (3.2 ns of slew) on a path that the stage's own timing,
# read as the sign-off reads it, put 1.05 ns short. Such wires cross a partition with no
# place for a repeater; the sign-off read up to 8% more load on them than the flow. The cells
# are legalized, and their nets routed again.
time_by_signoff_tables 0.99
extract_for_timing [top_extraction_rules] 1
proc drive_4 {master} {
  if {[regexp {^(sg13g2_(buf|inv))_(1|2)$} $master -> kind]} {
    return ${kind}_4
  }
  return ""
}
set weak [dict create]
set_max_capacitance 0.255 [current_design]
with_output_to_variable report {report_check_types -max_capacitance -violators -corner slow}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)/(X|Y)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> name]} {
    dict set weak $name load
  }
}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.1 -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $net capacitance] < 0.1} continue
    dict set weak [get_full_name [get_cells -of_objects $pin]] setup
  }
}
foreach inst [$block getInsts] {
  if {[drive_4 [[$inst getMaster] getName]] eq ""} continue
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set timing_net [get_nets -quiet [$net getName]]
  if {$timing_net ne "" && [get_property $timing_net capacitance] > 0.1} {
    dict set weak [$inst getName] wire
  }
}
set upsized_nets {}
set upsized 0
global_route -start_incremental
dict for {name why} $weak {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set stronger [drive_4 [[$inst getMaster] getName]]
  if {$stronger eq ""} continue
  replace_cell $name $stronger
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $upsized_nets} {
      lappend upsized_nets $net
    }
  }
  incr upsized
}
puts "eco: $upsized buffers and inverters take the drive-4 cell"
lappend records "drivers of long wires made stronger: $upsized"
join_fences $fences
detailed_placement
foreach net $upsized_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_within_time $build/drc_drivers.rpt 1 1200

# ROUTER VIOLATIONS
# Antenna violations get diodes and a route first. A further call of the router goes on from
# the routed wires. Where it leaves violations, the wires of the nets that they name are taken
# out and those nets are routed again on their global routes, up to twice. Antennas are checked
# after each route.
proc report_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

proc report_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc route_again {build round} {
  route_within_time $build/drc_$round.rpt 1 1200
  check_routed_rules $build/drc_$round.rpt
  if {[check_antennas] > 0} {
    repair_antennas $::kit_diode -ratio_margin 10
    route_within_time $build/drc_$round.rpt 1 900
    check_routed_rules $build/drc_$round.rpt
  }
  set left [report_violations $build/drc_$round.rpt]
  puts "eco: round $round leaves $left router violations"
  return $left
}

check_routed_rules $build/drc_0.rpt
if {[check_antennas] > 0} {
  repair_antennas $::kit_diode -ratio_margin 10
  route_within_time $build/drc_0.rpt 1 900
  check_routed_rules $build/drc_0.rpt
}
set left [report_violations $build/drc_0.rpt]
puts "eco: $left router violations before the router's rounds"
lappend records "router violations before its rounds: $left"
set round 0
set report $build/drc_0.rpt
while {$left > 0 && $round < 3} {
  incr round
  if {$round > 1} {
    set names [report_nets $report]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round $round routes [llength $names] nets again"
  }
  set left [route_again $build $round]
  set report $build/drc_$round.rpt
  lappend records "router round $round: $left violations"
}
file copy -force $report $build/drc.rpt
check_antennas -report_file $build/antenna.rpt

# WHAT THE STAGE LEAVES, for its record: nets over the load bound in this stage's extraction, and
# buffers or inverters behind tie cells (place.tcl stops on any after the tie repair)
lappend records "nets over [format %.3f $load_bound] pF at the end: [llength [nets_over_load_bound $block $load_bound]]"
lappend records "buffers and inverters behind tie cells at the end: [llength [constant_buffers $block]]"

set channel [open $build/eco.txt w]
puts $channel [join $records "\n"]
close $channel

write_db $build/eco.odb
write_def $build/eco.def
