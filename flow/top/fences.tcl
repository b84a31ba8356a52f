# Helpers of the top's placement stages: fence membership of new cells, and the layers of the
# wires that cross the partition array.

# Cells that no fence holds yet (port, repair, clock tree and antenna cells) and that stand in a
# fence join it, since the legalizer would else take them out to the nearest row outside all
# fences. Cells over a partition join the nearer strip's fence (the south strip's, the first of
# the regions, or the north strip's, the last), where they can stand near their place. Cells in
# the channels and in the shoulders outside the capture columns stay free. Called before every
# legalization.
proc join_fences {regions} {
  lassign $regions south_region
  set block [ord::get_db_block]
  set ant_boxes [lmap index {0 1 2 3} {[find_one_macro u_ant$index] getBBox}]
  set south_top [tcl::mathfunc::min {*}[lmap box [lrange $ant_boxes 2 3] {$box yMin}]]
  set north_top [tcl::mathfunc::max {*}[lmap box [lrange $ant_boxes 0 1] {$box yMax}]]
  set middle_y [expr {($south_top + $north_top) / 2}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set fence ""
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set fence $region
        }
      }
    }
    foreach box $ant_boxes {
      if {$fence eq "" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set fence [expr {$y < $middle_y ? $south_region : [lindex $regions end]}]
      }
    }
    if {$fence ne ""} {
      $fence addInst $inst
      incr joined
    }
  }
  puts "fences: $joined new cells joined a fence"
}

# Signal nets with pins both below the south-row partitions' tops and above the north-row
# partitions' bottoms run between the strips, across the partition array. Over the partitions
# only TopMetal1 is open, between their supply straps, so these nets go on TopMetal1 north to
# south and on Metal5 east to west; their repair buffers take the same layers.
proc route_crossing_nets_high {} {
  set block [ord::get_db_block]
  set ant_boxes [lmap index {0 1 2 3} {[find_one_macro u_ant$index] getBBox}]
  set south_top [tcl::mathfunc::min {*}[lmap box [lrange $ant_boxes 2 3] {$box yMax}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box [lrange $ant_boxes 0 1] {$box yMin}]]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set ys {}
    foreach iterm [$net getITerms] {
      lappend ys [lindex [$iterm getAvgXY] 2]
    }
    foreach bterm [$net getBTerms] {
      lappend ys [[$bterm getBBox] yMin]
    }
    if {[llength $ys] > 1 && [tcl::mathfunc::min {*}$ys] < $south_top && [tcl::mathfunc::max {*}$ys] > $north_bottom} {
      lappend crossing [$net getName]
    }
  }
  if {[llength $crossing]} {
    keep_nets_on_layers Metal5-TopMetal1 [get_nets $crossing]
  }
  puts "crossing nets on Metal5 and TopMetal1: [llength $crossing]"
}

# The fences of the placed top in the order that join_fences takes: the south strip's first,
# the memories' capture columns, the north strip's last.
proc top_fences {} {
  set block [ord::get_db_block]
  set captures [lmap region [$block getRegions] {
    expr {[string match *_capture [$region getName]] ? $region : [continue]}
  }]
  list [$block findRegion south_strip] {*}$captures [$block findRegion north_strip]
}
