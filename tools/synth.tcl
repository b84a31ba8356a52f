# Synthesis of one level of the design to the kit's standard cells.
#
# Called from tools/flow.mk as
#   gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE files=LIST [box=MODULE] [box_lib=FILE] [counts=1] [stages=DIR]
# where LIST is a file that names one source a line. The SDC of the func mode sets the clock.
# stages names a folder for the steps of synthesis, which the equivalence check takes as hints.
# box names a hardened partition that stays an instance; box_lib is its Liberty view, read when it exists.
# counts=1 keeps every module apart and writes only the cell count and area of each, for the unit
# budgets and the floorplan.

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key=... is missing"
    }
}
set counts [expr {[info exists option(counts)] && $option(counts)}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram

set_thread_count 4

# LIBRARIES
# The standard cells come first, since the first library sets the units; the macros come last.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists option(box_lib)] && [file exists $option(box_lib)]} {
    read_liberty $option(box_lib)
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Registers are mapped to the one flip-flop that the scan step swaps for sg13g2_sdfrbp_1.
# The kit's integrated clock gates stay out of inferred logic: every gate is an instance of the wrapper.
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# REGISTERS
# Every register of the text stays under its name, also constant and equal ones, so that the
# sign-off's comparison with the RTL finds each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
foreach line [split [string trim [read [open $option(files)]]] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
set reading [list read_rtl -top $option(top)]
if {[info exists option(box)]} {
    lappend reading -blackbox $option(box)
}
if {$counts} {
    set_keep_hierarchy -all
}
{*}$reading {*}$sources
link_design $option(top)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# Clock gates of the wrapper, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {[info exists option(stages)]} {
    synthesize -stages $option(stages)
} else {
    synthesize
}

# Cells of a module with everything below it, from a netlist that keeps the modules apart
proc module_cells {module} {
    global netlist_modules
    set total 0
    foreach child [dict get $netlist_modules $module] {
        if {[dict exists $netlist_modules $child]} {
            incr total [module_cells $child]
        } else {
            incr total
        }
    }
    return $total
}

# Cell area of a module with everything below it; module_own_area holds each module's own cells' area
proc module_area {module} {
    global netlist_modules module_own_area
    set total 0.0
    if {[dict exists $module_own_area $module]} {
        set total [dict get $module_own_area $module]
    }
    foreach child [lsort -unique [dict get $netlist_modules $module]] {
        if {[dict exists $netlist_modules $child]} {
            set copies [llength [lsearch -all -exact [dict get $netlist_modules $module] $child]]
            set total [expr {$total + $copies * [module_area $child]}]
        }
    }
    return $total
}

# Own cell area of each module, from the cell usage report
proc read_module_areas {file} {
    global module_own_area
    set module_own_area [dict create]
    foreach line [split [read [open $file]] "\n"] {
        if {[regexp {Chip area for module '\\?([^']+)': ([0-9.]+)} $line -> name area]} {
            dict set module_own_area $name $area
        }
    }
}

# Cells of each unit (each instance below the top), with its submodules and clock gates
proc write_unit_counts {netlist top file} {
    global netlist_modules module_own_area
    set netlist_modules [dict create]
    set instances {}
    set module ""
    foreach line [split [read [open $netlist]] "\n"] {
        if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module [string map {\\ ""} $name]
            dict set netlist_modules $module {}
        } elseif {[regexp {^endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name]} {
            dict lappend netlist_modules $module [string map {\\ ""} $type]
            if {$module eq $top} {
                lappend instances [list [string map {\\ ""} $name] [string map {\\ ""} $type]]
            }
        }
    }
    set channel [open $file w]
    puts $channel [format "%-24s %-24s %8s %12s" instance module cells area_um2]
    set total 0
    set own 0
    set total_area 0.0
    foreach item [lsort -index 0 $instances] {
        lassign $item name type
        if {![dict exists $netlist_modules $type]} {
            incr own
            continue
        }
        set cells [module_cells $type]
        set area [module_area $type]
        incr total $cells
        set total_area [expr {$total_area + $area}]
        puts $channel [format "%-24s %-24s %8d %12.1f" $name $type $cells $area]
    }
    set own_area [dict get $module_own_area $top]
    puts $channel [format "%-24s %-24s %8d %12.1f" "(own cells)" $top $own $own_area]
    puts $channel [format "%-24s %-24s %8d %12.1f" total $top [expr {$total + $own}] [expr {$total_area + $own_area}]]
    close $channel
}

file mkdir $option(out)
if {$counts} {
    report_cell_usage > $option(out)/module_cells.txt
    write_netlist $option(out)/units.v
    read_module_areas $option(out)/module_cells.txt
    write_unit_counts $option(out)/units.v $option(top) $option(out)/unit_cells.txt
} else {
    write_netlist $option(out)/synth.v
    report_cell_usage -flat > $option(out)/cells.txt
    report_design_area > $option(out)/area.txt
    report_checks -path_count 20 > $option(out)/paths.txt
}
