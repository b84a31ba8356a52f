# SETTINGS
# READBACK_LEVEL       view: the top's Liberty view under prach_top_wrapper.v; routed: its netlist and SPEF
# READBACK_CORNER      slow or fast, one a session: with two, OpenSTA took the first one's clock tree path
# READBACK_REFERENCE   port: budgets from the clock edge at clk; mean: from the mean register arrival [port]
# READBACK_OUT         folder for ports_<corner>.txt and paths_<corner>.rpt
# READBACK_SDC         [flow/sdc/prach_top.func.sdc]
# READBACK_VIEWS       [build/prach_top/views]
# READBACK_ABSTRACT    the partition's views [build/prach_ant/abstract]
# READBACK_NETLIST     [build/signoff/prach_top.full/layout/final.v]
# READBACK_PARASITICS  the SPEF of each corner [build/signoff/prach_top.full/parasitics]
# READBACK_SPEF        one SPEF instead, such as the views' own
array set spef_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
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

set level [setting READBACK_LEVEL]
set corner [setting READBACK_CORNER]
set reference [setting READBACK_REFERENCE port]
set out [setting READBACK_OUT]
set sdc [existing [setting READBACK_SDC flow/sdc/prach_top.func.sdc]]
set views [setting READBACK_VIEWS build/prach_top/views]
set abstract [setting READBACK_ABSTRACT build/prach_ant/abstract]
set netlist [setting READBACK_NETLIST build/signoff/prach_top.full/layout/final.v]
set parasitics [setting READBACK_PARASITICS build/signoff/prach_top.full/parasitics]
set spef [setting READBACK_SPEF $parasitics/$spef_corner($corner).spef]
set here [file dirname [file normalize [info script]]]
if {$level ni {view routed}} {
    error "READBACK_LEVEL is view or routed, not $level"
}
if {$corner ni {slow fast}} {
    error "READBACK_CORNER is slow or fast, not $corner"
}
if {$reference ni {mean port}} {
    error "READBACK_REFERENCE is mean or port, not $reference"
}
if {$level eq "view" && $reference eq "mean"} {
    error "the view has no registers to take a mean clock arrival from: use READBACK_REFERENCE port"
}
file mkdir $out

# KIT FILES, as flow/common/kit.tcl names them
set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# LIBERTY AND NETLIST
read_liberty [existing $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
if {$level eq "view"} {
    read_liberty [existing $views/prach_top_$corner.lib]
    read_verilog [existing $here/prach_top_wrapper.v]
    link_design prach_top_wrapper
} else {
    foreach name $sram_names {
        read_liberty [existing $kit_refs/sg13g2_sram/lib/${name}_$sram_corner($corner).lib]
    }
    read_liberty [existing $abstract/prach_ant_$corner.lib]
    read_verilog [existing $netlist]
    link_design prach_top
    read_spef [existing $spef]
    # Clock tree built: the SDC's budgets measure the registers' clock arrival
    set ::clock_tree_built 1
}

# CONSTRAINTS
# One step after the line that sources the sign-off's port-budget procedures. Port: the budgets
# count from the clock edge at clk. Mean: the SRAMs and partitions leave the register list, as in
# the level's own session, which knows them as blocks.
set helpers "source /opt/signoff/sdc.tcl"
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set found [lsearch -all -exact $lines $helpers]
if {[llength $found] != 1} {
    error "$sdc: expected one line '$helpers', found [llength $found]"
}
proc budgets_at_port {} {
    proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
    }
}
proc budgets_at_mean {} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
    proc ::clock_arrival::latencies {{skip {}}} {
        return [latencies_of_all [concat $skip $::sram_names prach_ant]]
    }
}
set step [expr {$reference eq "port" ? "budgets_at_port" : "budgets_at_mean"}]
set lines [linsert $lines [expr {[lindex $found 0] + 1}] $step]
uplevel #0 [join $lines "\n"]
# Propagated in both levels: the view's arcs hold the insertion delay, which an ideal clock takes out
set_propagated_clock [get_clocks clk]
set chosen [lsort [array names ::clock_arrival::chosen]]

# PORT GROUPS
proc ports_of {direction patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    return $found
}

set groups {
    {bin inputs}      input  {bin*_valid bin*_data* bin*_last}
    {bin readys}      output {bin*_ready}
    {desc inputs}     input  {desc_valid desc_data* desc_last}
    {desc_ready}      output {desc_ready}
    {rst_n}           input  {rst_n}
    {rpt_ready}       input  {rpt_ready}
    {rpt outputs}     output {rpt_valid rpt_data* rpt_last}
    {scan_in}         input  {scan_in*}
    {scan_out}        output {scan_out*}
}

# Worst path: {slack arrival required path}, empty when untimed
proc worst_path {direction ports delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_arrival_time]] \
        [sta::time_sta_ui [$path data_required_time]] $path]
}

# Departure from the start point: input delay, plus the reference pin's arrival when from the mean
proc launch_time {path} {
    return [sta::time_sta_ui [[[$path path] start_path] arrival]]
}

# Uncertainty as the SDC sets it
proc uncertainty {sdc side} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\\S+)" $text -> value]} {
        error "$sdc: no set_clock_uncertainty -$side"
    }
    return $value
}

# REPORT
set period [get_property [get_clocks clk] period]
set setup_margin [uncertainty $sdc setup]
set hold_margin [uncertainty $sdc hold]
set result [open $out/ports_$corner.txt w]
puts $result "read-back of prach_top, level $level, corner $corner, budgets from the $reference, SDC $sdc"
if {$level eq "routed"} {
    puts $result "netlist $netlist, SPEF $spef"
    puts $result "reference pin of the budgets: [expr {[llength $chosen] ? $chosen : {none (clk port)}}]"
} else {
    puts $result "view $views/prach_top_$corner.lib under $here/prach_top_wrapper.v"
}
puts $result "period $period ns, uncertainty $setup_margin ns setup and $hold_margin ns hold"
puts $result "slack, arrival and required in ns; arc, against the clock edge at the clk port: input setup ="
puts $result "period - setup uncertainty - launch - slack; input hold = launch - slack - hold uncertainty;"
puts $result "clk to output = arrival at the port (max for setup, min for hold); launch = the input's delay,"
puts $result "plus the reference pin's clock arrival when the budgets count from the mean"
puts $result [format "%-12s %-6s %-7s %5s %9s %9s %9s %9s" group check corner ports slack arrival required arc]
set rpt [open $out/paths_$corner.rpt w]
close $rpt
foreach {name direction patterns} $groups {
    set ports [ports_of $direction $patterns]
    if {![llength $ports]} {
        error "no $direction port matches $patterns"
    }
    foreach {check delay} {setup max hold min} {
        set label [string map {" " _} $name]
        set worst [worst_path $direction $ports $delay]
        if {![llength $worst]} {
            puts $result [format "%-12s %-6s %-7s %5d %9s %9s %9s %9s" $label $check $corner \
                [llength $ports] untimed - - -]
            continue
        }
        lassign $worst slack arrival required path
        set launch [launch_time $path]
        if {$direction eq "output"} {
            set arc $arrival
        } elseif {$check eq "setup"} {
            set arc [expr {$period - $setup_margin - $launch - $slack}]
        } else {
            set arc [expr {$launch - $slack - $hold_margin}]
        }
        puts $result [format "%-12s %-6s %-7s %5d %9.3f %9.3f %9.3f %9.3f" $label $check $corner \
            [llength $ports] $slack $arrival $required $arc]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        report_checks $option $ports -path_delay $delay -format full_clock_expanded -digits 3 \
            >> $out/paths_$corner.rpt
    }
}
close $result
set channel [open $out/ports_$corner.txt]
puts [read $channel]
close $channel
exit
