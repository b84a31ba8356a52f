# Late change of the descriptor decoder as an ECO on the routed top: the floor field kept and
# selected into each record (the specification's "Per-occasion energy floor"). The top has no
# spare cells, so the change's cells are new: the registers floor_code, their clock gate and the
# fan-in cones of both, as synthesis of the patched RTL gives them (scripts/eco/cone_patch.py),
# placed beside the registers that they read, with every other cell locked. The record's floor
# inputs then read floor_code in place of the static floor. The touched nets are routed again.
#
# ECO_CELLS names the cone list, ECO_BUILD the output folder.

source flow/common/kit.tcl
source flow/top/corners.tcl
source flow/top/fences.tcl

set out $::env(ECO_BUILD)
set abstract $::env(ANT_ABSTRACT)
file mkdir $out

read_top_corners $abstract
read_db $::env(TOP_BUILD)/final/final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/prach_top.func.sdc
set_top_wire_rc
set_top_rules

set block [ord::get_db_block]
set fences [top_fences]
set record [open $out/eco.txt w]

# The database keeps the brackets of instance names escaped, as the netlist writes them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the frozen top"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# NETS OF THE FROZEN DECODER
# The new clock gate takes the clock and the test enable from the decoder's payload gate, and
# the new registers their reset level and scan enable from the static floor's registers.
set payload_gate [inst_named u_desc.u_gate_payload.u_cell]
set clock_net [pin_net $payload_gate CLK]
set test_net [pin_net $payload_gate SCE]
set floor_regs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set prefix "u_desc.static_floor\[$bit\]\$"
  set reg ""
  # The register is the flip-flop of that name; the tie cells beside its pins take names that
  # begin with it too.
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SCE] ne "NULL"} {
      set reg $inst
    }
  }
  if {$reg eq ""} {
    error "eco: no register $prefix"
  }
  lappend floor_regs $reg
}
set scan_net [pin_net [lindex $floor_regs 0] SCE]

# FILLERS OUT, EVERY CELL LOCKED
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# THE CONE
# Cells of the list, with the synthesized names under an eco_ prefix; the list's registers
# become the design's scan flip-flop, with their scan input from their own output until each
# joins the chain after its static floor register (below).
set channel [open $::env(ECO_CELLS)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set nets [dict create]
set touched {}
proc cone_net {reference} {
  global block nets touched
  lassign [split $reference :] kind name
  switch $kind {
    new {
      if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block [db_name eco_$name]]
        dict set nets $name $net
        lappend touched $net
      }
      return [dict get $nets $name]
    }
    reg {
      set inst [inst_named $name]
      set net [pin_net $inst Q]
      if {$net ni $touched} {
        lappend touched $net
      }
      return $net
    }
    port {
      if {$name eq "clk"} {
        return $::clock_net
      }
      if {$name eq "scan_en"} {
        return $::test_net
      }
      error "eco: the cone reads port $name"
    }
    default {
      error "eco: no net of kind $kind"
    }
  }
}

set new_cells {}
set new_registers {}
foreach line $lines {
  lassign $line word name master pins
  if {$word ne "cell"} {
    error "eco: unparsed line of the cone list: $line"
  }
  set register [string match sg13g2_dfrbpq* $master]
  if {$register} {
    set master sg13g2_sdfrbp_1
  }
  set cell_name [expr {$register ? $name : "eco_$name"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $cell_name]]
  if {$cell eq "NULL"} {
    error "eco: cannot create $cell_name of $master"
  }
  foreach {pin reference} $pins {
    [$cell findITerm $pin] connect [cone_net $reference]
  }
  if {$register} {
    [$cell findITerm SCE] connect $scan_net
    [$cell findITerm SCD] connect [[$cell findITerm Q] getNet]
    lappend new_registers $cell
  }
  lappend new_cells $cell
}
puts $record "cells added from the cone: [llength $new_cells] ([llength $new_registers] registers)"

# CLOCK OF THE NEW REGISTERS
# The new gate drives two drive-8 buffers beside it, each with eight registers (the Liberty's
# fanout limit), as every gate of the tree has a buffer at its output. A buffer and its net
# take different names, since a netlist may not give one name to a wire and a cell (the first
# sign-off run of this ECO could not read its netlist, and found the two nets without wires).
set gate [inst_named eco_u_desc.u_gate_floor.u_cell]
set gated [[$gate findITerm GCLK] getNet]
set leaves {}
foreach half {0 1} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_floor_clock_$half]
  set leaf [odb::dbNet_create $block eco_floor_leaf_$half]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  $leaf setSigType CLOCK
  lappend new_cells $buffer
  lappend touched $leaf
  lappend leaves $leaf
}
$gated setSigType CLOCK
set index 0
foreach register $new_registers {
  set iterm [$register findITerm CLK]
  $iterm disconnect
  $iterm connect [lindex $leaves [expr {$index / 8}]]
  incr index
}

# RECORD FLOOR INPUTS AND THE SCAN CHAIN
# Every load of a static floor register's output but the cone's own cells reads the new register
# of that bit, and the new register's scan input reads the static register: each new register
# joins the chain right after the static one, and the chain's next flip-flop, reached directly or
# through the buffers that move with the other loads, follows it. Moving every load but the
# next flip-flop's scan input, as the first version of this script did, cut the chains where
# a buffer carried both: 135 of the top's flip-flops and the chains through u_ant1 were on no
# chain from a scan input (make measure-scan-eco on the ECO of 2026-12-22 02:57).
set moved 0
for {set bit 0} {$bit < 16} {incr bit} {
  set static_net [pin_net [lindex $floor_regs $bit] Q]
  set code_reg [inst_named "u_desc.floor_code\[$bit\]\$_DFF_P_"]
  set code_net [pin_net $code_reg Q]
  foreach iterm [$static_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $new_cells} continue
    $iterm disconnect
    $iterm connect $code_net
    incr moved
  }
  set scan_input [$code_reg findITerm SCD]
  $scan_input disconnect
  $scan_input connect $static_net
  foreach net [list $static_net $code_net] {
    if {$net ni $touched} {
      lappend touched $net
    }
  }
}
puts $record "loads of the static floor registers moved to floor_code, scan successors included: $moved"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the frozen cells that it connects to, or of the
# decoder's registers where it connects to none, and is legalized with every frozen cell locked.
global_connect
set anchor_x 0
set anchor_y 0
foreach reg $floor_regs {
  lassign [$reg getLocation] x y
  set anchor_x [expr {$anchor_x + $x / 16}]
  set anchor_y [expr {$anchor_y + $y / 16}]
}
foreach cell $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst in $new_cells || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set y [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  } else {
    set x $anchor_x
    set y $anchor_y
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
join_fences $fences
detailed_placement

# REPAIR OF THE NEW CELLS
# Legalized beside a crowded decoder, the cone's drive-1 gates drove wires of up to 0.1 pF
# (setup -2.0 ns at the slow corner in the first trial). Every frozen cell, and every net that
# the change does not touch, is kept from the repairs, which then size and buffer only the
# change's cells and nets. The repairs read the wires as the placement estimates them: on the
# layout of 84b1606 they buffered 58 routed nets of the frozen top whose estimate broke the
# capacitance limit, mostly the west profile memory's outputs, and the detours of those new
# wires cost the search's candidate gate 0.3 ns of setup and left one net above the current
# density limit.
set touched_names [lmap net $touched {$net getName}]
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getName] ni $touched_names} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
puts $record "nets kept from the repairs: [llength $frozen_nets]"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
# A hold repair's delay cells may drive a long wire to the pin that they serve: on the layout of
# 6fe1986 six A_DIN pins of u_prof1_mem read up to 0.913 ns of slew at the slow corner against
# 0.595. A last design repair sizes or buffers them.
repair_design
join_fences $fences
detailed_placement
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
set touched [lmap name $touched_names {
  set net [$block findNet $name]
  expr {$net eq "NULL" ? [continue] : $net}
}]
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $status [$inst getName]] ? [continue] : $inst}
}]
puts $record "cells of the change after repair: [llength $new_cells]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# ROUTING
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_within_time $out/drc.rpt 1 1800
check_routed_rules $out/drc.rpt
if {[check_antennas] > 0} {
  repair_antennas $kit_diode -ratio_margin 10
  route_within_time $out/drc.rpt 1 900
  check_routed_rules $out/drc.rpt
}
check_antennas -report_file $out/antenna.rpt
puts $record "nets routed again: [llength $touched]"
close $record

# FILL AND FILES
filler_placement $kit_fillers
global_connect
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
set cells [list $kit_platform/gds/sg13g2_stdcell.gds $kit_platform/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $::env(ANT_GDS)]
set empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
write_merged_gds $kit_platform/sg13g2.lyt $cells $empty $out/eco.gds
