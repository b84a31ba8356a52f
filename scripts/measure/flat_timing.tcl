# Flat timing of one mode at one corner: the top's and the partition's final netlists linked as
# one design, each level with its own extracted wires, and the top's constraints.
#
# Also writes the clock insertion delay of each group of clock pins (clock.txt) and the timer's
# skew and latency (skew.rpt). One corner a session, as the sign-off does. With no top netlist
# given, the partition is timed alone with its own constraints, and its port paths stand for the
# paths that cross its edge.
# flat_timing.py runs this script once for each mode and corner and judges the results.
#
# Settings, from the environment:
#   FLAT_MODE         func or shift
#   FLAT_CORNER       slow, typical or fast
#   FLAT_OUT          folder for the reports
#   FLAT_ANT_NETLIST  the partition's final netlist
#   FLAT_ANT_SPEF     the partition's SPEF at this corner
#   FLAT_TOP_NETLIST  the top's final netlist (optional)
#   FLAT_TOP_SPEF     the top's SPEF at this corner (with FLAT_TOP_NETLIST)
#   FLAT_UNANNOTATED  largest share of drivers without parasitics, in percent (default 1)

# Liberty file endings of each corner: standard cells, then SRAMs
array set cell_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set root [pwd]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc existing {file} {
    if {![file exists $file]} {
        error "missing file $file"
    }
    return $file
}

# The Liberty views that the sign-off reads: the platform's folder first, else the kit's
proc corner_liberty {corner} {
    global cell_corner sram_corner sram_names
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set files [list [existing $platform/sg13g2_stdcell_$cell_corner($corner).lib]]
    foreach name $sram_names {
        set file $platform/${name}_$sram_corner($corner).lib
        if {![file exists $file]} {
            set file $kit/sg13g2_sram/lib/${name}_$sram_corner($corner).lib
        }
        lappend files [existing $file]
    }
    return $files
}

# Instances of the hardened partition, found by their cell
proc partition_instances {} {
    set found {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "prach_ant"} {
            lappend found [get_full_name $cell]
        }
    }
    return $found
}

# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival in the
# sign-off's helpers, which the SDC sources). In the level's own sign-off session the helpers
# leave out the SRAMs and the hardened partitions, which that session knows as blocks. This
# timer has no layout database, so the helpers would count the SRAMs and, in the flat top, the
# partitions' registers too, and choose another reference than the sign-off. The SDC is
# therefore read with one step added after the helpers: their register list drops the clock
# pins of SRAMs and of cells inside a partition instance. The helpers themselves are unchanged.
proc source_constraints {sdc design instances} {
    set helpers "source /opt/signoff/sdc.tcl"
    set text [read [set channel [open $sdc]]]
    close $channel
    set lines [split $text "\n"]
    set found [lsearch -all -exact $lines $helpers]
    if {[llength $found] != 1} {
        error "$sdc: expected one line '$helpers', found [llength $found]"
    }
    set ::flat_skipped_cells $::sram_names
    set ::flat_skipped_prefixes [lmap instance $instances {string cat $instance /}]
    set lines [linsert $lines [expr {[lindex $found 0] + 1}] skip_blocks_in_arrival]
    uplevel #0 [join $lines "\n"]
    set ::flat_reference [lsort [array names ::clock_arrival::chosen]]
}

# Drops the SRAMs' and the partitions' clock pins from the helpers' register list (see above)
proc skip_blocks_in_arrival {} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
        error "the sign-off's helpers define no ::clock_arrival::latencies"
    }
    if {[info commands ::clock_arrival::latencies_of_all] ne ""} {
        rename ::clock_arrival::latencies_of_all ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
    proc ::clock_arrival::latencies {{skip {}}} {
        set all [latencies_of_all [concat $skip $::flat_skipped_cells]]
        set kept {}
        dict for {clock pins} $all {
            dict for {pin corners} $pins {
                set name [sta::get_full_name $pin]
                set inside 0
                foreach prefix $::flat_skipped_prefixes {
                    if {[string match $prefix* $name]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    dict set kept $clock $pin $corners
                }
            }
        }
        if {![dict size $kept]} {
            error "no register is left to measure the mean clock arrival from"
        }
        return $kept
    }
}

proc read_parasitics {top_spef ant_spef instances} {
    if {$top_spef eq ""} {
        read_spef $ant_spef
        return
    }
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $ant_spef
    }
}

# A driver counts when its net has a load: outputs left open (Q_N, unread SRAM bits) and
# leftover buffers have no wire to annotate.
proc loaded {pin} {
    # The pin's own net; an output that drives nothing has none
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    return [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] > 0}]
}

# Loaded drivers without parasitics, those with them in part, and all loaded drivers
proc annotation {file} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text]} {
        error "cannot read the parasitic annotation report"
    }
    set listed [dict create]
    set partial_start [string first "partially unannotated" $text]
    foreach line [split $text "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {$name ne "" && ![string match Found* $name]} {
            dict set listed $name 1
        }
    }
    set partial_names [dict create]
    foreach line [split [string range $text $partial_start end] "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {$name ne "" && ![string match Found* $name]} {
            dict set partial_names $name 1
        }
    }
    set drivers 0
    set bare 0
    set partial 0
    set channel [open $file w]
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[get_property $pin is_hierarchical] || ![loaded $pin]} {
            continue
        }
        incr drivers
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[dict exists $partial_names $name]} {
            incr partial
            puts $channel "partial $name"
        } elseif {[dict exists $listed $name]} {
            incr bare
            puts $channel "none $name"
        }
    }
    foreach port [all_inputs] {
        incr drivers
        set name [string map {\\ ""} [get_full_name $port]]
        if {[dict exists $listed $name]} {
            incr bare
            puts $channel "none $name"
        }
    }
    close $channel
    return [list $bare $partial $drivers]
}

# Worst slack of the paths through a set of pins, and the path itself in a report
proc worst_through {pins delay file} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    # The slack is read before the report, which frees the paths found here
    set slack ""
    if {[llength $paths]} {
        set slack [expr {[get_property [lindex $paths 0] slack]}]
    }
    report_checks -through $pins -path_delay $delay -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $file
    return $slack
}

proc worst_between {from to delay file} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    # The slack is read before the report, which frees the paths found here
    set slack ""
    if {[llength $paths]} {
        set slack [expr {[get_property [lindex $paths 0] slack]}]
    }
    report_checks -from $from -to $to -path_delay $delay -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $file
    return $slack
}

# Arrival of the rising clock edge at a clock pin, early and late, as the timer reports it
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# A spare flip-flop's clock pin is held by a tie cell.
proc tied_clock {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Insertion delay and its spread for each group of clock pins: the top's registers, each
# partition's registers and the SRAMs. The spread is between the earliest early arrival and the
# latest late one, so it holds the derates' difference too; report_clock_skew, written beside it,
# counts only pairs of registers joined by a path.
proc report_clock_groups {file clock} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set parts [split $name /]
        set level $::design
        if {[llength $parts] > 2} {
            set level [lindex $parts 0]
        }
        set kind registers
        if {[string match RM_IHPSG13_* $master]} {
            set kind srams
        }
        if {[tied_clock $pin]} {
            dict lappend groups "$level spares with a tied clock" $name
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {![llength $arrival]} {
            dict lappend groups "$level $kind unclocked" $name
            continue
        }
        dict lappend groups "$level $kind" $arrival
    }
    set channel [open $file w]
    puts $channel [format "%-32s %7s %9s %9s %9s %9s" group pins min_early max_late mean spread]
    dict for {group arrivals} $groups {
        if {[string match "* unclocked" $group]} {
            puts $channel [format "%-32s %7d  no arrival of clock %s" $group [llength $arrivals] $clock]
            continue
        }
        if {[string match "* tied clock" $group]} {
            puts $channel [format "%-32s %7d" $group [llength $arrivals]]
            continue
        }
        set early [lmap arrival $arrivals {lindex $arrival 0}]
        set late [lmap arrival $arrivals {lindex $arrival 1}]
        set least [tcl::mathfunc::min {*}$early]
        set most [tcl::mathfunc::max {*}$late]
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
        puts $channel [format "%-32s %7d %9.3f %9.3f %9.3f %9.3f" $group [llength $arrivals] $least $most $mean \
            [expr {$most - $least}]]
    }
    close $channel
    return $groups
}

proc figure {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.4f $value]
}

if {[catch {
    set mode [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    set out [setting FLAT_OUT]
    set ant_netlist [existing [setting FLAT_ANT_NETLIST]]
    set ant_spef [existing [setting FLAT_ANT_SPEF]]
    set top_netlist [setting FLAT_TOP_NETLIST none]
    set limit [setting FLAT_UNANNOTATED 1]
    if {$top_netlist eq "none"} {
        set top_netlist ""
        set top_spef ""
        set design prach_ant
    } else {
        existing $top_netlist
        set top_spef [existing [setting FLAT_TOP_SPEF]]
        set design prach_top
    }
    set sdc [existing $root/flow/sdc/$design.$mode.sdc]
    file mkdir $out

    # DESIGN
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
    read_verilog $ant_netlist
    if {$top_netlist ne ""} {
        read_verilog $top_netlist
    }
    link_design $design
    set instances [partition_instances]
    if {$design eq "prach_top" && [llength $instances] != 4} {
        error "expected four instances of prach_ant in the top, found [llength $instances]"
    }

    # CONSTRAINTS
    # The wires are read before the constraints, whose port budgets count from the mean clock
    # arrival, and again after them, so that the loads that the constraints set reach every net.
    read_parasitics $top_spef $ant_spef $instances
    set ::clock_tree_built 1
    source_constraints $sdc $design $instances
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_parasitics $top_spef $ant_spef $instances

    # ANNOTATION
    lassign [annotation $out/unannotated.rpt] bare partial drivers
    set share [expr {100.0 * ($bare + $partial) / $drivers}]

    # WORST PATHS
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $out/setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $out/hold.rpt

    # PATHS ACROSS THE PARTITION'S EDGE
    # Flat: through the partitions' input pins (top register into a partition register) and
    # their output pins (partition register into a top register). Alone: the partition's
    # port paths, which its port budgets bound.
    if {$design eq "prach_top"} {
        set into {}
        set from {}
        foreach instance $instances {
            foreach pin [get_pins $instance/*] {
                set direction [get_property $pin direction]
                set name [get_property $pin lib_pin_name]
                if {$name eq "clk" || [string match scan_* $name]} {
                    continue
                }
                if {$direction eq "input"} {
                    lappend into $pin
                } elseif {$direction eq "output"} {
                    lappend from $pin
                }
            }
        }
        set into_setup [worst_through $into max $out/into_setup.rpt]
        set into_hold [worst_through $into min $out/into_hold.rpt]
        set from_setup [worst_through $from max $out/from_setup.rpt]
        set from_hold [worst_through $from min $out/from_hold.rpt]
    } else {
        set registers [all_registers -clock_pins]
        set into_setup [worst_between [all_inputs -no_clocks] [all_registers -data_pins] max $out/into_setup.rpt]
        set into_hold [worst_between [all_inputs -no_clocks] [all_registers -data_pins] min $out/into_hold.rpt]
        set from_setup [worst_between $registers [all_outputs] max $out/from_setup.rpt]
        set from_hold [worst_between $registers [all_outputs] min $out/from_hold.rpt]
    }

    # CLOCK TREE
    set clock [get_name [lindex [all_clocks] 0]]
    set groups [report_clock_groups $out/clock.txt $clock]
    report_clock_skew -setup -digits 3 > $out/skew.rpt
    report_clock_skew -hold -digits 3 >> $out/skew.rpt
    report_clock_latency -digits 3 >> $out/skew.rpt
    set unclocked 0
    dict for {group names} $groups {
        if {[string match "* registers unclocked" $group]} {
            incr unclocked [llength $names]
        }
    }

    # RESULT
    set channel [open $out/result.txt w]
    puts $channel "design $design"
    puts $channel "mode $mode"
    puts $channel "corner $corner"
    puts $channel "partitions [llength $instances]"
    puts $channel "reference [join $::flat_reference { }]"
    puts $channel "setup [figure $setup]"
    puts $channel "hold [figure $hold]"
    puts $channel "into_setup [figure $into_setup]"
    puts $channel "into_hold [figure $into_hold]"
    puts $channel "from_setup [figure $from_setup]"
    puts $channel "from_hold [figure $from_hold]"
    puts $channel "drivers $drivers"
    puts $channel "unannotated $bare"
    puts $channel "partially_unannotated $partial"
    puts $channel [format "unannotated_pct %.3f" $share]
    puts $channel "unclocked_registers $unclocked"
    foreach line [lrange [split [read [set clock_file [open $out/clock.txt]]] "\n"] 1 end] {
        if {[llength $line] == 7 && [string first . [lindex $line end]] >= 0} {
            puts $channel "clock [join $line { }]"
        }
    }
    close $clock_file
    close $channel
    puts [read [open $out/result.txt]]

    set faults {}
    foreach {name value} [list setup $setup hold $hold into_setup $into_setup into_hold $into_hold \
                              from_setup $from_setup from_hold $from_hold] {
        if {$value ne "" && $value < 0} {
            lappend faults "$name slack [format %.3f $value] ns"
        }
    }
    if {$unclocked > 0} {
        lappend faults "$unclocked registers get no clock edge"
    }
    if {$share > $limit} {
        lappend faults [format "%.2f%% of the drivers lack parasitics (limit %s%%)" $share $limit]
    }
    if {[llength $faults]} {
        error [join $faults "; "]
    }
} message]} {
    puts "FAIL flat_timing: $message"
    exit 1
}
puts "PASS flat_timing: $design $mode $corner"
