# Reports of a placed level: worst paths, slack, electrical limits, area and where each unit lies.

# Name of the unit that holds an instance: the first level of its hierarchical name. Logic that
# synthesis made up has no hierarchical name and counts as no unit; registers keep theirs.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set dot [string first . $name]
    if {$dot < 0} {
        return "(no unit)"
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

# Cells, area and centre of each unit, from the database
proc report_units {file} {
    set block [ord::get_db_block]
    set count [dict create]
    set sum_x [dict create]
    set sum_y [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set unit [unit_of [$inst getName]]
        set box [$inst getBBox]
        dict incr count $unit
        dict incr sum_x $unit [expr {([$box xMin] + [$box xMax]) / 2}]
        dict incr sum_y $unit [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set channel [open $file w]
    puts $channel [format "%-28s %8s %10s %10s" unit cells x_um y_um]
    foreach unit [lsort [dict keys $count]] {
        set cells [dict get $count $unit]
        puts $channel [format "%-28s %8d %10.1f %10.1f" $unit $cells \
            [microns [expr {[dict get $sum_x $unit] / $cells}]] [microns [expr {[dict get $sum_y $unit] / $cells}]]]
    }
    close $channel
}

proc report_level_timing {out level} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_units $out/units.txt

    set channel [open $out/summary.txt w]
    puts $channel "level $level, slow corner, estimated wires of the placement"
    puts $channel [format "worst setup slack %8.3f ns" [sta::worst_slack -max]]
    puts $channel [format "setup TNS         %8.3f ns" [sta::total_negative_slack -max]]
    puts $channel [format "worst hold slack  %8.3f ns (ideal clock)" [sta::worst_slack -min]]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $channel [format "standard cells    %8d, %.0f um2" $cells $area]
    close $channel
    puts [read [open $out/summary.txt]]
    report_design_area
}
