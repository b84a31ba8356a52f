# Standard-cell power of prach_top per unit group in idle and at full load, and their ratio.
#
# Run in sta from the repository's root (openroad would want a technology read first):
#   sta -no_init -no_splash -exit scripts/power/power.tcl
# Inputs come from the environment, with these defaults:
#   POWER_ANT_NETLIST   build/power/netlist/prach_ant.v   partition netlist (module prach_ant)
#   POWER_TOP_NETLIST   build/power/netlist/prach_top.v   top netlist, which instantiates prach_ant
#   POWER_IDLE          build/power/idle.saif             activity of the bench's idle run
#   POWER_WORKLOAD      build/power/workload.saif         activity of the bench's workload run
#   POWER_TOP_SPEF      (none)                            parasitics of the top and of the
#   POWER_ANT_SPEF      (none)                            partition, both or neither; without them
#                                                         the wire load POWER_WIRE_LOAD is used
#   POWER_WIRE_LOAD     10k                               statistical wire load of the kit's Liberty
#   POWER_LIMIT         0.15                              largest idle / full-load ratio
#   POWER_REPORT        build/power/power.txt             report file
# The script prints PASS or FAIL and exits 1 on FAIL: a ratio above the limit, a missing input,
# or activity files that annotate too few of the netlist's register outputs.

# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ant_netlist [setting POWER_ANT_NETLIST build/power/netlist/prach_ant.v]
set top_netlist [setting POWER_TOP_NETLIST build/power/netlist/prach_top.v]
set activity(idle) [setting POWER_IDLE build/power/idle.saif]
set activity(workload) [setting POWER_WORKLOAD build/power/workload.saif]
set top_spef [setting POWER_TOP_SPEF ""]
set ant_spef [setting POWER_ANT_SPEF ""]
set wire_load [setting POWER_WIRE_LOAD 10k]
set limit [setting POWER_LIMIT 0.15]
set report_file [setting POWER_REPORT build/power/power.txt]
set sdc_file flow/sdc/prach_top.func.sdc
set scope prach_tb/dut
set clock_gate_cell sg13g2_slgcp_1

# Least share of register, clock gate and input port outputs that the activity must cover
set least_annotated 0.98

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]

# Unit groups of the idle budget (the specification's table): label, idle budget as a share of
# full load, units below each level
set groups {
    clock     {"clock roots and always-on gates" 0.085 {}}
    ingest    {"bin ports and ingest"            0.03  {g_antenna u_ingest u_ingest_mem}}
    energy    {"energy detectors"                0.005 {u_energy}}
    control   {"decoder, table, gate, report"    0.005 {u_desc u_table u_gate u_report}}
    transform {"transform, readout"              0.005 {u_zc u_seq u_bfly u_pwr u_bank0_mem u_bank1_mem}}
    combine   {"combiner, noise, search"         0.005 {u_pair u_combine u_noise u_search u_prof0_mem u_prof1_mem}}
}
set leakage_budget 0.005
dict for {group entry} $groups {
    foreach unit [lindex $entry 2] {
        set unit_group($unit) $group
    }
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# INPUTS
foreach file [concat $libraries [list $ant_netlist $top_netlist $sdc_file $activity(idle) $activity(workload)]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach file [list $top_spef $ant_spef] {
    if {$file ne "" && ![file readable $file]} {
        fail "missing input $file"
    }
}
if {($top_spef eq "") != ($ant_spef eq "")} {
    fail "parasitics of one level only: give POWER_TOP_SPEF and POWER_ANT_SPEF together"
}
if {[llength $failures]} {
    puts "FAIL power check cannot run"
    exit 1
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $ant_netlist
read_verilog $top_netlist
link_design prach_top
read_sdc $sdc_file

# Partition instances of the top
set partitions [get_cells -filter "ref_name == prach_ant" *]
if {[llength $partitions] != 4} {
    fail "the top netlist holds [llength $partitions] instances of prach_ant, not 4"
}

# PARASITICS
# The routed levels bring their extracted parasitics, the partition's once for each instance.
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $ant_spef
    }
    set wires "extracted parasitics"
} else {
    set_wire_load_model -name $wire_load
    set_wire_load_mode top
    set wires "statistical wire load $wire_load"
}

# GROUPS OF THE CELLS
# Cells with a unit prefix (u_seq.exponent[0]$_DFF_P_) take their unit's group; clock gates,
# clock buffers and the levels' own reset stages take the clock group. Cells that synthesis or
# placement made without a name (_10442_, buffers) take the group of the cells they drive, or
# else of the cells that drive them.

# Level of a leaf cell (partition instance name or "") and its name inside that level
proc split_level {name} {
    if {[regexp {^(u_ant[0-9]+)/(.*)$} $name -> level local]} {
        return [list $level $local]
    }
    return [list "" $name]
}

proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == input"]
}

set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]

# The first partition stands for all four: they are one netlist, so they group alike.
set model_level [get_full_name [lindex $partitions 0]]
set pending {}
foreach cell $leaf_cells {
    set name [get_full_name $cell]
    lassign [split_level $name] level local
    if {$level ne "" && $level ne $model_level} {
        continue
    }
    set key "$level|$local"
    set cell_of($key) $cell
    set unit ""
    regexp {^([A-Za-z0-9_]+)} $local -> unit
    if {[get_property $cell ref_name] eq $clock_gate_cell} {
        set group_of($key) clock
    } elseif {[string first . $local] > 0 && [info exists unit_group($unit)]} {
        set group_of($key) $unit_group($unit)
    } elseif {[regexp {\$_[A-Z0-9_]+_$} $local]} {
        set group_of($key) clock
    } else {
        lappend pending $key
    }
}

# Clock buffers and inverters
set still {}
foreach key $pending {
    set clock_driver 0
    foreach pin [output_pins $cell_of($key)] {
        if {[sta::is_clock $pin]} {
            set clock_driver 1
        }
    }
    if {$clock_driver} {
        set group_of($key) clock
    } else {
        lappend still $key
    }
}
set pending $still

# Neighbours of the cells without a group, inside the same level
proc neighbours {key direction} {
    global cell_of
    lassign [split $key |] level local
    set found {}
    if {$direction eq "loads"} {
        set own [output_pins $cell_of($key)]
        set wanted input
    } else {
        set own [input_pins $cell_of($key)]
        set wanted output
    }
    foreach pin $own {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net -filter "direction == $wanted"] {
            set other_name [get_full_name [$other instance]]
            lassign [split_level $other_name] other_level other_local
            if {$other_level eq $level} {
                lappend found "$level|$other_local"
            }
        }
    }
    return [lsort -unique $found]
}

foreach key $pending {
    set loads($key) [neighbours $key loads]
}

# Groups flow backwards from the loads, one logic level a pass; the most frequent group wins.
proc spread {keys neighbour_array} {
    global group_of
    upvar $neighbour_array neighbours_of
    set left $keys
    while {[llength $left]} {
        set next {}
        set changed 0
        foreach key $left {
            set votes [dict create]
            foreach other $neighbours_of($key) {
                if {[info exists group_of($other)]} {
                    dict incr votes $group_of($other)
                }
            }
            if {[dict size $votes]} {
                set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
                set assigned($key) $best
                set changed 1
            } else {
                lappend next $key
            }
        }
        foreach {key group} [array get assigned] {
            set group_of($key) $group
        }
        array unset assigned
        if {!$changed} {
            break
        }
        set left $next
    }
    return $left
}

set pending [spread $pending loads]
foreach key $pending {
    set drivers($key) [neighbours $key drivers]
}
set pending [spread $pending drivers]
foreach key $pending {
    set group_of($key) other
}
set ungrouped [llength $pending]

# Group of any leaf cell, the partitions read from the first one
proc cell_group {name} {
    global group_of model_level
    lassign [split_level $name] level local
    if {$level ne ""} {
        set level $model_level
    }
    return $group_of($level|$local)
}

# ACTIVITY CHECK
# Outputs that the activity file must cover: registers, clock gates and the top's inputs, where
# they drive a net: the scan flip-flops' inverted outputs and the spare flip-flops' outputs drive
# none, and a simulation records no value there. The
# analysis takes no activity on SRAM outputs (it reports them unknown even when annotated), so
# they are left out of the check; the registers that capture them are annotated.
proc annotation_share {} {
    set total 0
    set annotated 0
    set missing {}
    set sources {}
    foreach pin [all_registers -output_pins] {
        if {![get_property [$pin instance] is_memory]} {
            lappend sources $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name == $::clock_gate_cell" *] {
        lappend sources {*}[output_pins $cell]
    }
    foreach port [all_inputs -no_clocks] {
        lappend sources [sta::get_port_pin $port]
    }
    foreach pin [lsort -unique $sources] {
        if {[$pin net] eq "NULL"} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "constant"} {
            continue
        }
        incr total
        if {$origin in {saif vcd user}} {
            incr annotated
        } elseif {[llength $missing] < 5} {
            lappend missing [get_full_name $pin]
        }
    }
    if {$total == 0} {
        return [list 0.0 $missing]
    }
    return [list [expr {double($annotated) / $total}] $missing]
}

# CONSTANT DRIVERS
# Tie cells have no function that the analysis reads as constant, so it would give their outputs
# the default input activity; they hold their level.
set tie_count 0
foreach cell $leaf_cells {
    if {[llength [input_pins $cell]] == 0} {
        foreach pin [output_pins $cell] {
            set level [sta::pin_sim_logic_value $pin]
            set duty [expr {$level eq "1" ? 1.0 : 0.0}]
            set_power_activity -pins $pin -density 0.0 -duty $duty
            incr tie_count
        }
    }
}

# POWER OF ONE RUN
# Sums of internal + switching and of leakage per group, and each SRAM's total apart.
proc run_power {run} {
    global activity scope leaf_cells
    read_saif -scope $scope $activity($run)
    lassign [annotation_share] share missing
    set ::annotated($run) $share
    if {$share < $::least_annotated} {
        fail [format "%s: activity covers %.1f%% of register, clock gate and input port outputs (least %.0f%%), for example %s" \
            $run [expr {100.0 * $share}] [expr {100.0 * $::least_annotated}] [join $missing ", "]]
    }
    set scene [sta::cmd_scene]
    foreach cell $leaf_cells {
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        set name [get_full_name $cell]
        if {[get_property $cell is_memory]} {
            set ::sram($run,$name) $total
            continue
        }
        set group [cell_group $name]
        if {$run eq "idle"} {
            incr ::cells($group)
        }
        set dynamic [expr {$internal + $switching}]
        if {[info exists ::dynamic($run,$group)]} {
            set ::dynamic($run,$group) [expr {$::dynamic($run,$group) + $dynamic}]
            set ::leakage($run,$group) [expr {$::leakage($run,$group) + $leakage}]
        } else {
            set ::dynamic($run,$group) $dynamic
            set ::leakage($run,$group) $leakage
        }
    }
}

foreach run {idle workload} {
    run_power $run
}

# REPORT
proc milliwatts {watts} {
    return [format "%8.3f" [expr {1000.0 * $watts}]]
}

set group_names [concat [dict keys $groups] other]
foreach run {idle workload} {
    set sum_dynamic($run) 0.0
    set sum_leakage($run) 0.0
    foreach group $group_names {
        if {![info exists dynamic($run,$group)]} {
            set dynamic($run,$group) 0.0
            set leakage($run,$group) 0.0
        }
        if {![info exists cells($group)]} {
            set cells($group) 0
        }
        set sum_dynamic($run) [expr {$sum_dynamic($run) + $dynamic($run,$group)}]
        set sum_leakage($run) [expr {$sum_leakage($run) + $leakage($run,$group)}]
    }
    set standard($run) [expr {$sum_dynamic($run) + $sum_leakage($run)}]
}
set full $standard(workload)
if {$full <= 0.0} {
    fail "no standard-cell power at full load"
    set full 1.0
}
set ratio [expr {$standard(idle) / $full}]

set lines {}
lappend lines "POWER prach_top, standard cells, typical corner (1.2 V, 25 C), $wires"
lappend lines "netlists: $top_netlist, $ant_netlist"
lappend lines "activity: idle $activity(idle), workload $activity(workload)"
lappend lines [format "annotated outputs: idle %.1f%%, workload %.1f%%; cells grouped by connection only: %d without a group" \
    [expr {100.0 * $annotated(idle)}] [expr {100.0 * $annotated(workload)}] $ungrouped]
lappend lines ""
lappend lines [format "%-34s %7s %10s %10s %10s %8s" group cells "idle mW" "full mW" "idle/full" budget]
set share_format "%-34s %7s %10s %10s %9.2f%% %7.2f%% %s"
proc over {share budget} {
    if {$share > $budget} {
        return "over budget"
    }
    return ""
}
set cell_total 0
dict for {group entry} $groups {
    lassign $entry label budget
    set share [expr {$dynamic(idle,$group) / $full}]
    incr cell_total $cells($group)
    lappend lines [format $share_format $label $cells($group) [milliwatts $dynamic(idle,$group)] \
        [milliwatts $dynamic(workload,$group)] [expr {100.0 * $share}] [expr {100.0 * $budget}] [over $share $budget]]
}
if {$cells(other) > 0} {
    incr cell_total $cells(other)
    lappend lines [format "%-34s %7s %10s %10s %9.2f%% %8s" "without a group" $cells(other) [milliwatts $dynamic(idle,other)] \
        [milliwatts $dynamic(workload,other)] [expr {100.0 * $dynamic(idle,other) / $full}] -]
}
set share [expr {$sum_leakage(idle) / $full}]
lappend lines [format $share_format leakage "" [milliwatts $sum_leakage(idle)] [milliwatts $sum_leakage(workload)] \
    [expr {100.0 * $share}] [expr {100.0 * $leakage_budget}] [over $share $leakage_budget]]
lappend lines [format $share_format total $cell_total [milliwatts $standard(idle)] [milliwatts $standard(workload)] \
    [expr {100.0 * $ratio}] [expr {100.0 * $limit}] [over $ratio $limit]]
lappend lines ""
lappend lines "SRAMs, left out of the ratio (internal + switching + leakage, mW)"
foreach name [lsort [array names sram idle,*]] {
    set cell [string range $name 5 end]
    lappend lines [format "  %-32s %10s %10s" $cell [milliwatts $sram(idle,$cell)] [milliwatts $sram(workload,$cell)]]
}
lappend lines ""
lappend lines [format "ratio idle / full load: %.2f%% (limit %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio > $limit} {
    fail [format "idle power is %.2f%% of full load, above %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
}
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    lappend lines "FAIL"
} else {
    lappend lines "PASS"
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $failures]} {
    exit 1
}
