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

# wires says what the slack is read on; the clocks are ideal until the tree is built.
proc report_level_timing {out level {wires "estimated wires of the placement, ideal clocks"}} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_units $out/units.txt

    set channel [open $out/summary.txt w]
    puts $channel "level $level, worst over the corners loaded, $wires"
    puts $channel [format "worst setup slack %8.3f ns" [sta::worst_slack -max]]
    puts $channel [format "setup TNS         %8.3f ns" [sta::total_negative_slack -max]]
    puts $channel [format "worst hold slack  %8.3f ns" [sta::worst_slack -min]]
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

# Worst slack and total negative slack of one corner, from the ends that report_checks lists
proc corner_slacks {out corner delay} {
    set file $out/slacks_${corner}_$delay.rpt
    report_checks -corner $corner -path_delay $delay -format end -group_path_count 100000 \
        -endpoint_path_count 1 -digits 3 > $file
    set worst ""
    set total 0.0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line end] in {(MET) (VIOLATED)}} {
            set slack [lindex $line end-1]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    close $channel
    file delete $file
    return [list $worst $total]
}

# Setup and hold of each corner loaded in the session, with the worst paths of each
proc report_corner_timing {out corners} {
    set channel [open $out/corners.txt w]
    puts $channel [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $corners {
        lassign [corner_slacks $out $corner max] setup_wns setup_tns
        lassign [corner_slacks $out $corner min] hold_wns hold_tns
        puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $out/setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/hold_$corner.rpt
    }
    close $channel
    puts [read [open $out/corners.txt]]
}
