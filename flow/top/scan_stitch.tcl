# SCAN CHAINS
# Chain 2A+k runs from scan_in[2A+k] through a segment of top registers into partition A's
# chain k, whose scan_out drives scan_out[2A+k]. Every chain takes an eighth of the top's
# registers, so that the eight chains are equally long. Chains 0 to 3 (partitions 0 and 1)
# take north-strip registers only. Chains 4 to 7 (partitions 2 and 3) take the south strip's
# registers and make up their share from the north strip: they start at the north edge, run
# through their north registers, cross the partitions once and end in the south strip. The
# west half of each strip feeds the chains of the west partitions (0 and 2), the east half
# those of the east partitions (1 and 3). Within a segment, registers are ordered by nearest
# neighbour, from the scan_in pin, and from the north part into the south part.

set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by strip, west to east; the south strip's are those in its fence
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [inst_centre $inst] x y
  set region [$inst getRegion]
  if {$region eq "NULL" || [$region getName] ne "south_strip"} {
    lappend north [list $x $inst]
  } else {
    lappend south [list $x $inst]
  }
}

set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set share [expr {([llength $north] + [llength $south] + 7) / 8}]
set south_share [expr {([llength $south] + 3) / 4}]
set north_extra [expr {max(0, $share - $south_share)}]

# North strip west to east: chains 0, 1 and the north parts of 4, 5, then 2, 3, 6, 7
set north_parts {}
set from 0
foreach chain {0 1 4 5 2 3 6 7} {
  set size [expr {$chain < 4 ? $share : $north_extra}]
  dict set north_parts $chain [lrange $north $from [expr {$from + $size - 1}]]
  incr from $size
}
dict lappend north_parts 7 {*}[lrange $north $from end]
set south_parts {}
foreach chain {4 5 6 7} part {0 1 2 3} {
  dict set south_parts $chain [lrange $south [expr {$part * $south_share}] [expr {($part + 1) * $south_share - 1}]]
}

proc nearest_neighbour_order {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $insts {
      lassign [inst_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [inst_centre $inst] x y
  }
  return $order
}

# Stitching
for {set chain 0} {$chain < 8} {incr chain} {
  set partition [$block findInst u_ant[expr {$chain / 2}]]
  set lane [expr {$chain % 2}]

  lassign [port_centre $block "scan_in\[$chain\]"] x y
  set order [nearest_neighbour_order [dict get $north_parts $chain] $x $y]
  if {[dict exists $south_parts $chain]} {
    if {[llength $order]} {
      lassign [inst_centre [lindex $order end]] x y
    }
    lappend order {*}[nearest_neighbour_order [dict get $south_parts $chain] $x $y]
  }

  set net [scan_net_of_port "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set partition_in [$partition findITerm "scan_in\[$lane\]"]
  $partition_in disconnect
  $partition_in connect $net

  # The partition's scan output takes over the scan_out port from the RTL's tie-off.
  set partition_out [$partition findITerm "scan_out\[$lane\]"]
  set out_net [$partition_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "[$partition getName]_scan_out_$lane"]
    $partition_out connect $out_net
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $chain: [llength $order] top registers, then [$partition getName] chain $lane"
}
