# Floorplan figures of the top for the design review: channel widths between the partitions,
# the die's aspect ratio, and the standard-cell utilization of both levels.
#
# Run in the router or in OpenROAD from the project's root (make floorplan-report-top):
#   REPORT_DB=build/prach_top/place/place.odb REPORT_ANT_DEF=build/prach_ant/place/placed.def \
#     <router> -exit scripts/floorplan_report.tcl
# Utilization is the standard-cell area over the area of the placement rows, which are already
# cut around macros and their halos. REPORT_ANT_DEF is optional.

source flow/common/kit.tcl
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set limit_channel 40.0

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Row area inside a rectangle, and standard-cell area whose centre lies inside it
proc row_area {block x0 y0 x1 y1} {
  set area 0.0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    set w [expr {min($rx1, $x1) - max($rx0, $x0)}]
    set h [expr {min($ry1, $y1) - max($ry0, $y0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  return $area
}

proc cell_area {block x0 y0 x1 y1} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_microns [$inst getBBox]] ix0 iy0 ix1 iy1
    set cx [expr {($ix0 + $ix1) / 2}]
    set cy [expr {($iy0 + $iy1) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set area [expr {$area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
    }
  }
  return $area
}

set lines {}
lappend lines "FLOORPLAN OF [$block getName]"
lappend lines ""

# DIE
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
lappend lines [format "die                %8.2f x %8.2f um" $die_width $die_height]
lappend lines [format "core               %8.2f x %8.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
lappend lines [format "aspect ratio       %8.3f (width over height)" [expr {$die_width / $die_height}]]
lappend lines ""

# PARTITIONS AND CHANNELS
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "prach_ant" ? [$inst getName] : [continue]}
}]]
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set places($name) [list $x0 $y0 $x1 $y1]
  lappend lines [format "%-8s %-5s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" $name [$inst getOrient] $x0 $y0 $x1 $y1]
}
lappend lines ""
lappend lines [format "%-22s %-10s %9s  %s" channel direction width "limit $limit_channel um"]
foreach a $partitions {
  foreach b $partitions {
    if {[string compare $a $b] >= 0} continue
    lassign $places($a) ax0 ay0 ax1 ay1
    lassign $places($b) bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set direction east-west
    } elseif {$overlap_x > 0} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set direction north-south
    } else {
      continue
    }
    set verdict [expr {$gap <= $limit_channel ? "within" : "OVER"}]
    lappend lines [format "%-22s %-10s %9.2f  %s" "$a - $b" $direction $gap $verdict]
  }
}
lappend lines ""

# STRIPS AND SHOULDERS
# The strips lie above and below the partition array, the shoulders beside it; the channels
# run between the partitions.
set array_x0 [tcl::mathfunc::min {*}[lmap name $partitions {lindex $places($name) 0}]]
set array_x1 [tcl::mathfunc::max {*}[lmap name $partitions {lindex $places($name) 2}]]
set north_y0 [tcl::mathfunc::max {*}[lmap name $partitions {lindex $places($name) 3}]]
set south_y1 [tcl::mathfunc::min {*}[lmap name $partitions {lindex $places($name) 1}]]
set middle_y [expr {($north_y0 + $south_y1) / 2}]
lappend lines [format "north strip        %8.2f um tall" [expr {$core_y1 - $north_y0}]]
lappend lines [format "south strip        %8.2f um tall" [expr {$south_y1 - $core_y0}]]
lappend lines [format "west shoulder      %8.2f um wide" [expr {$array_x0 - $core_x0}]]
lappend lines [format "east shoulder      %8.2f um wide" [expr {$core_x1 - $array_x1}]]
lappend lines ""

# UTILIZATION OF THE TOP
# Each area is one or two rectangles: a shoulder area counts the west and the east shoulder.
lappend lines [format "%-26s %12s %12s %8s" "top area" "cells um2" "rows um2" "use"]
set total_cells 0.0
set total_rows 0.0
foreach {label boxes} [list \
    "north strip" [list [list $core_x0 $north_y0 $core_x1 $core_y1]] \
    "north-row shoulders" [list [list $core_x0 $middle_y $array_x0 $north_y0] [list $array_x1 $middle_y $core_x1 $north_y0]] \
    "south-row shoulders" [list [list $core_x0 $south_y1 $array_x0 $middle_y] [list $array_x1 $south_y1 $core_x1 $middle_y]] \
    "south strip" [list [list $core_x0 $core_y0 $core_x1 $south_y1]] \
    "channels" [list [list $array_x0 $south_y1 $array_x1 $north_y0]]] {
  set cells 0.0
  set rows 0.0
  foreach box $boxes {
    set cells [expr {$cells + [cell_area $block {*}$box]}]
    set rows [expr {$rows + [row_area $block {*}$box]}]
  }
  set total_cells [expr {$total_cells + $cells}]
  set total_rows [expr {$total_rows + $rows}]
  lappend lines [format "%-26s %12.0f %12.0f %7.1f%%" $label $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}
lappend lines [format "%-26s %12.0f %12.0f %7.1f%%" "top level" $total_cells $total_rows [expr {100.0 * $total_cells / $total_rows}]]

# UTILIZATION OF THE PARTITION
# Read from the partition's placed DEF: component masters and rows.
if {[info exists ::env(REPORT_ANT_DEF)] && [file exists $::env(REPORT_ANT_DEF)]} {
  set def [open $::env(REPORT_ANT_DEF)]
  set units 1000.0
  set cells 0.0
  set rows 0.0
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)} $line -> site_name columns lines_of_sites]} {
      foreach lib [$db getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} break
      }
      set rows [expr {$rows + $columns * $lines_of_sites * [microns [$site getWidth]] * [microns [$site getHeight]]}]
    } elseif {[regexp {^\s*- \S+ (\S+) .*\+ (PLACED|FIXED)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $def
  lappend lines [format "%-26s %12.0f %12.0f %7.1f%%" "partition" $cells $rows [expr {100.0 * $cells / $rows}]]
} else {
  lappend lines "partition              no placed DEF given"
}

puts [join $lines "\n"]
