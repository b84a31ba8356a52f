# Late change of the energy detector as an ECO on the signed-off partition: the per-occasion floor
# and the held hit (the specification's "Per-occasion energy floor"), built from the spare cells
# near the detector, with only the touched nets routed again.
#
# The routed netlist has no net for "reached": the comparator is merged into the next-state logic
# of u_energy.hit. So the change is made around that logic, with the same function as the patched
# RTL:
#   compare floor   the comparator's inputs from floor bits 15 and 14 take F15 & !F14 and
#                   F14 & !F15, which clears both where the top marks an occasion floor (2'b11)
#   on              F15 & F14
#   go              a burst is measured at this edge: the done register's next state AND
#                   energy_finish (done's next state is 1 exactly when neither rst nor start)
#   hit             its old next state OR (go AND on AND held); with go the old next state is
#                   "reached"
#   held            a new register on the hit's clock and reset: !rst AND (go ? on AND reached
#                   : held)
# The new register joins the hit's scan chain right behind the hit: its scan input is the hit's
# output, and the scan input that read the hit's output reads the held register's instead, so
# that the chain flush reaches it and the chain grows by one register. It takes the name that
# synthesis gives the patched RTL's register, so that the equivalence check pairs the two.

source flow/common/kit.tcl
source flow/ant/spares.tcl

set out $::env(ECO_BUILD)
file mkdir $out

read_kit_lefs
read_kit_corners {slow fast}
read_db build/prach_ant/final/final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_ant.func.sdc

set block [ord::get_db_block]
set record [open $out/eco.txt w]

proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc one_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# NETS OF THE DETECTOR
set hit_reg [one_inst {u_energy.hit$*}]
set done_reg [one_inst {u_energy.done$*}]
set reset_reg [one_inst {rst_n_r3$*}]
set old_next [pin_net $hit_reg D]
set done_next [pin_net $done_reg D]
set finish [one_net {u_energy.energy_finish}]
set floor15 [one_net {u_ingest.ann_floor[15]}]
set floor14 [one_net {u_ingest.ann_floor[14]}]
# The new register's reset level is read from the reset register's output net, or from a net
# behind buffers of it, whichever has the fewest loads: on some layouts the output's own net
# already has the Liberty's fanout limit of eight loads.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc least_loaded_copy {net} {
  set best $net
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[load_count $current] < [load_count $best]} {
      set best $current
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  if {[load_count $best] >= 8} {
    error "eco: every copy of [$net getName] has eight loads or more"
  }
  return $best
}
set reset_n [least_loaded_copy [pin_net $reset_reg Q]]
puts $record "reset level read from [$reset_n getName] ([load_count $reset_n] loads before the change)"

# COMPARATOR LOADS OF THE TOP FLOOR BITS
# The gates of the hit's next-state cone, traced back to registers, that read floor bits 15
# and 14
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set cone [dict create]
set todo [list $old_next]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [dict exists $cone [$inst getName]]} continue
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
}
proc cone_loads {net cone} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set loads15 [cone_loads $floor15 $cone]
set loads14 [cone_loads $floor14 $cone]
puts $record "next-state cone of u_energy.hit: [dict size $cone] gates; comparator loads of floor bit 15: [llength $loads15], of bit 14: [llength $loads14]"
if {[llength $loads15] == 0 || [llength $loads14] == 0} {
  error "eco: the hit's cone reads no floor bit 15 or 14"
}

# SPARES
# The nearest unused spare of a kind to the hit register; an inverter may also be a NAND2 or a
# NOR2 with both inputs on one net.
lassign [$hit_reg getLocation] hit_x hit_y
set taken [dict create]
proc take_spare {kinds} {
  global block hit_x hit_y taken
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} continue
    if {$kind ni $kinds || [dict exists $taken $name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $hit_x) + abs($y - $hit_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare left of kind $kinds"
  }
  dict set taken [$best getName] 1
  set_dont_touch_inst $best 0
  return $best
}
proc set_dont_touch_inst {inst value} {
  $inst setDoNotTouch $value
}

# A spare's pins are moved off its tie nets onto the change's nets; a new net is made for each
# output.
set touched {}
proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  lappend touched $net
  return $net
}
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ni $touched} {
      lappend touched $old
    }
  }
  $iterm connect $net
  if {$net ni $touched} {
    lappend touched $net
  }
}
proc gate {kinds name inputs} {
  global record
  set cell [take_spare $kinds]
  set kind [spare_kind [[$cell getMaster] getName]]
  set output [new_net eco_$name]
  switch $kind {
    inv {
      attach $cell A [lindex $inputs 0]
      attach $cell Y $output
    }
    nand2 - nor2 {
      set a [lindex $inputs 0]
      set b [expr {[llength $inputs] > 1 ? [lindex $inputs 1] : $a}]
      attach $cell A $a
      attach $cell B $b
      attach $cell Y $output
    }
    mux2 {
      lassign $inputs select low high
      attach $cell S $select
      attach $cell A0 $low
      attach $cell A1 $high
      attach $cell X $output
    }
    default {
      error "eco: no use for a spare of kind $kind"
    }
  }
  puts $record "$name: [$cell getName] ([[$cell getMaster] getName])"
  return $output
}

# THE CHANGE
set not15 [gate {inv nand2 nor2} not15 [list $floor15]]
set not14 [gate {inv nand2 nor2} not14 [list $floor14]]
set compare15 [gate {nor2} compare15 [list $not15 $floor14]]
set compare14 [gate {nor2} compare14 [list $not14 $floor15]]
set floor_on [gate {nor2} floor_on [list $not15 $not14]]
foreach iterm $loads15 {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $compare15
}
foreach iterm $loads14 {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $compare14
}

set held_reg [take_spare {flop}]
set held [new_net eco_held]
set held_n [new_net eco_held_n]
puts $record "held: [$held_reg getName] ([[$held_reg getMaster] getName])"

set go_n [gate {nand2} go_n [list $done_next $finish]]
set hold_off [gate {nand2} hold_off [list $floor_on $held]]
set held_hit [gate {nor2} held_hit [list $go_n $hold_off]]
set hit_off [gate {nor2} hit_off [list $old_next $held_hit]]
set hit_next [gate {inv nand2 nor2} hit_next [list $hit_off]]
attach $hit_reg D $hit_next

set reach_off [gate {nand2} reach_off [list $floor_on $old_next]]
set keep_n [gate {mux2} keep_n [list $go_n $reach_off $held_n]]
set reset [gate {inv nand2 nor2} reset [list $reset_n]]
set held_next [gate {nor2} held_next [list $keep_n $reset]]

attach $held_reg CLK [pin_net $hit_reg CLK]
attach $held_reg RESET_B [pin_net $hit_reg RESET_B]
attach $held_reg SCE [pin_net $hit_reg SCE]
# SCAN CHAIN
# The hit's successor in its chain is the one scan input that the hit's output reaches, directly
# or through the hold buffers of the shift path; the held register goes in front of it, behind
# those buffers.
set hit_q [pin_net $hit_reg Q]
set successors {}
set reached [list $hit_q]
while {[llength $reached] > 0} {
  set net [lindex $reached 0]
  set reached [lrange $reached 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend successors $iterm
    } elseif {[regexp {^hold} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend reached [pin_net $inst X]
    }
  }
}
if {[llength $successors] != 1} {
  error "eco: expected one scan input behind the hit's output, found [llength $successors]"
}
set successor [[lindex $successors 0] getInst]
set shift_in [[lindex $successors 0] getNet]
puts $record "scan chain: [$hit_reg getName] -> held -> [$successor getName]"
attach $held_reg SCD $shift_in
attach $successor SCD $held
attach $held_reg D $held_next
attach $held_reg Q $held
attach $held_reg Q_N $held_n
$held_reg rename {u_energy.held$_SDFFE_PP0P_}

puts $record "spares taken: [dict size $taken]; nets touched: [llength $touched]"

# ROUTING
# The spares stand where they were placed, so no cell moves. The touched nets lose their wires
# and are routed again from incremental global routes.
global_connect
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -or_seed 1 -verbose 1
check_routed_rules $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
close $record

# FILES
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
write_merged_gds $kit_platform/sg13g2.lyt [kit_gds_files] \
    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $out/eco.gds
