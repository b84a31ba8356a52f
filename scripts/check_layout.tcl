# Checks of the placed partition and the placed top against the floorplan and scan targets.
#
# Run in openroad from the project's root:
#   QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/check_layout.tcl
# Every check prints PASS or FAIL with its figure; the script exits 1 if any check fails, an
# input is missing, or a check cannot be evaluated. It reads DEF and LEF only.
#
# Inputs, each of which the environment can name instead:
#   CHECK_LEVELS        levels to check, by default "prach_ant prach_top"
#   CHECK_ANT_DEF       placed partition, build/prach_ant/place/placed.def
#   CHECK_ANT_NETLIST   synthesized partition, build/prach_ant/synth/synth.v
#   CHECK_ANT_OUTLINE   outline report of the partition's floorplan (optional cross-check)
#   CHECK_TOP_DEF       placed top, $TOP_BUILD/place/placed.def
#   CHECK_ANT_LEF       abstract of the partition, $ANT_ABSTRACT/prach_ant.lef
# The flow's own settings (halo width, routing layers) are read from its scripts under flow/.

source flow/common/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_build [setting TOP_BUILD build/prach_top]
set ant_abstract [setting ANT_ABSTRACT build/prach_ant/abstract]
set levels [setting CHECK_LEVELS {prach_ant prach_top}]
set ant_def [setting CHECK_ANT_DEF build/prach_ant/place/placed.def]
set ant_netlist [setting CHECK_ANT_NETLIST build/prach_ant/synth/synth.v]
set ant_outline [setting CHECK_ANT_OUTLINE build/prach_ant/floorplan/outline.txt]
set top_def [setting CHECK_TOP_DEF $top_build/place/placed.def]
set ant_lef [setting CHECK_ANT_LEF $ant_abstract/prach_ant.lef]

# TARGETS
# Partition: 52% starting utilization within 2 points, the macro column, pins on the north edge
# in the east half with the powers nearest the east edge, signals on Metal5 and below, two chains.
set target_utilization 52.0
set utilization_tolerance 2.0
set highest_signal_layer Metal5
set ant_chains 2
# Top: 2 x 2 array, channels of at most 40 um, a near-square die, eight chains.
set channel_limit 40.0
set aspect_low 0.75
set aspect_high 1.33
set top_chains 8

# Where the flow keeps its settings
set ant_floorplan_script flow/ant/floorplan.tcl
set ant_routing_scripts [concat flow/common/kit.tcl [lsort [glob -nocomplain flow/ant/*.tcl]]]

# RESULTS

set checks 0
set failures 0

proc report {level name passed figure} {
    global checks failures
    incr checks
    if {$passed} {
        puts "PASS $level $name: $figure"
    } else {
        incr failures
        puts "FAIL $level $name: $figure"
    }
}

# Runs one check; its body returns {passed figure}. An error in the body is a failure.
proc check {level name body} {
    if {[catch {uplevel 1 $body} result]} {
        report $level $name 0 "could not be evaluated: $result"
        return
    }
    lassign $result passed figure
    report $level $name $passed $figure
}

# GEOMETRY

proc um {dbu} {
    return [microns $dbu]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# Overlap of two boxes with a positive area; boxes that only touch do not overlap.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Area covered by a list of boxes, each counted once where they overlap
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1 && $by1 > $by0} {
                lappend spans [list $by0 $by1]
            }
        }
        set covered 0
        set reach {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                incr covered [expr {$y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                incr covered [expr {$y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + double($x1 - $x0) * $covered}]
    }
    return $area
}

# Bounding box of a port's pin shapes, and the routing layers they lie on
proc port_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [box_list $box]
        }
    }
    if {![llength $boxes]} {
        error "port [$bterm getName] has no pin shape"
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    return [list $x0 $y0 $x1 $y1]
}

proc port_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# The die edge that a port's pin touches: north, south, east, west, or inside
proc port_edge {block bterm} {
    lassign [box_list [$block getDieArea]] dx0 dy0 dx1 dy1
    lassign [port_box $bterm] x0 y0 x1 y1
    set edges {}
    if {$y1 >= $dy1} {lappend edges north}
    if {$y0 <= $dy0} {lappend edges south}
    if {$x1 >= $dx1} {lappend edges east}
    if {$x0 <= $dx0} {lappend edges west}
    if {[llength $edges] == 1} {
        return [lindex $edges 0]
    }
    if {![llength $edges]} {
        return inside
    }
    return corner
}

proc signal_ports {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

proc ports_matching {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Ports of a pattern that are not on the expected edge, as "name:edge"
proc ports_off_edge {block pattern edge} {
    set ports [ports_matching $block $pattern]
    if {![llength $ports]} {
        error "no port matches '$pattern'"
    }
    set wrong {}
    foreach bterm $ports {
        set found [port_edge $block $bterm]
        if {$found ne $edge} {
            lappend wrong "[$bterm getName]:$found"
        }
    }
    return [list [llength $ports] $wrong]
}

proc first_few {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "..."
    }
    return [join $shown " "]
}

# Instances of a macro master whose name matches a pattern; exactly one is expected
proc one_instance {block master_pattern name_pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance of $master_pattern named $name_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return [format "(%.2f %.2f) (%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# SCAN
# A scan flip-flop is any cell with a scan data pin (SCD): the mux-D flip-flop of the swap, also
# where timing repair has resized it. A flip-flop left unswapped has a clock pin (CLK) but no
# scan data pin; the clock gate cells, which also have CLK, are told apart by their gated clock
# output (GCLK). Spare flip-flops (spare_*) are left out: their clock is tied off until an
# engineering change links one into the logic and a chain.

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc unswapped_flops {block} {
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            lappend plain $inst
        } elseif {[string match sg13g2_dlh* [$master getName]] || [string match sg13g2_dll* [$master getName]]} {
            lappend plain $inst
        }
    }
    return $plain
}

proc master_counts {insts} {
    set counts [dict create]
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
    }
    set text {}
    dict for {name count} $counts {
        lappend text "$count $name"
    }
    return [join [lsort $text] ", "]
}

# Buffers, inverters and delay cells pass a scan signal on; repair may put them into a chain link.
proc passes_signal {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan stops reached from a net through buffers: scan data pins, scan_out ports and the
# scan_in pins of hardened partitions. Each stop is {kind object}.
proc scan_stops {net} {
    set stops {}
    set visited [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $visited $current]} continue
        dict set visited $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend stops [list partition $iterm]
                }
            } elseif {$pin eq "SCD"} {
                lappend stops [list flop $inst]
            } elseif {[passes_signal $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $stops
}

proc stop_text {stop} {
    lassign $stop kind object
    switch $kind {
        port {return "port [$object getName]"}
        partition {return "[[$object getInst] getName]/[[$object getMTerm] getName]"}
        flop {return "flop [$object getName]"}
    }
}

# Follows chain `chain` from scan_in[chain] to scan_out[chain]. `partition` names the hardened
# partition and its chain that the chain must pass through, or is empty at the partition level.
# Returns {error flops}; error is empty for a whole chain.
proc trace_chain {block chain partition} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end_name "scan_out\[$chain\]"
    if {$start eq "NULL" || [$block findBTerm $end_name] eq "NULL"} {
        return [list "no ports scan_in\[$chain\] and $end_name" {}]
    }
    set net [$start getNet]
    set flops {}
    set seen [dict create]
    set through {}
    while 1 {
        if {$net eq "NULL"} {
            return [list "broken after [llength $flops] flip-flops: no net" $flops]
        }
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            if {![llength $stops]} {
                return [list "no scan data pin or scan port reached $where" $flops]
            }
            return [list "[llength $stops] scan stops $where: [first_few [lmap s $stops {stop_text $s}]]" $flops]
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "flop"} {
            if {[dict exists $seen $object]} {
                return [list "loop at [$object getName]" $flops]
            }
            dict set seen $object 1
            lappend flops $object
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "partition"} {
            set inst [$object getInst]
            set lane [regsub {^scan_in} [[$object getMTerm] getName] ""]
            lappend through "[$inst getName]$lane"
            set out [$inst findITerm "scan_out$lane"]
            if {$out eq "NULL"} {
                return [list "[$inst getName] has no pin scan_out$lane" $flops]
            }
            set net [$out getNet]
        } else {
            if {[$object getName] ne $end_name} {
                return [list "ends at [$object getName]" $flops]
            }
            break
        }
    }
    if {$partition ne "" && ([llength $through] != 1 || [lindex $through 0] ne $partition)} {
        return [list "passes through [expr {[llength $through] ? [join $through { }] : "no partition"}] instead of $partition" $flops]
    }
    if {$partition eq "" && [llength $through]} {
        return [list "passes through [join $through { }]" $flops]
    }
    return [list "" $flops]
}

# Chains 0 to count-1; every scan flip-flop must lie on exactly one of them.
proc check_chains {level block count partition_of} {
    set ports [llength [ports_matching $block scan_in*]]
    check $level "scan ports" {
        list [expr {$ports == $count && [llength [ports_matching $block scan_out*]] == $count}] \
            "$ports scan_in and [llength [ports_matching $block scan_out*]] scan_out ports, target $count each"
    }
    set all [scan_flops $block]
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set partition [expr {$partition_of eq "" ? "" : [apply $partition_of $chain]}]
        check $level "scan chain $chain" {
            lassign [trace_chain $block $chain $partition] problem flops
            foreach flop $flops {
                dict incr on_chain $flop
            }
            lappend lengths [llength $flops]
            set path [expr {$partition eq "" ? "" : " and partition chain $partition"}]
            if {$problem eq ""} {
                list 1 "scan_in\[$chain\] to scan_out\[$chain\] through [llength $flops] flip-flops$path"
            } else {
                list 0 $problem
            }
        }
    }
    check $level "scan flip-flops on one chain each" {
        set missing {}
        set repeated {}
        foreach flop $all {
            if {![dict exists $on_chain $flop]} {
                lappend missing [$flop getName]
            } elseif {[dict get $on_chain $flop] > 1} {
                lappend repeated [$flop getName]
            }
        }
        set figure "[llength $all] scan flip-flops ([master_counts $all]), chains of [join $lengths { }]"
        if {[llength $missing]} {
            append figure "; [llength $missing] on no chain: [first_few $missing]"
        }
        if {[llength $repeated]} {
            append figure "; [llength $repeated] on several: [first_few $repeated]"
        }
        list [expr {[llength $all] > 0 && ![llength $missing] && ![llength $repeated]}] $figure
    }
    check $level "no flip-flop left unswapped" {
        set plain [unswapped_flops $block]
        list [expr {![llength $plain]}] "flip-flops or latches without scan: [llength $plain][expr {[llength $plain] ? " ([first_few [lmap i $plain {$i getName}]])" : ""}]"
    }
    check $level "scan enable" {
        set enable [$block findBTerm scan_en]
        if {$enable eq "NULL"} {
            error "no port scan_en"
        }
        set reached [dict create]
        set pending [list [$enable getNet]]
        set visited [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
                    dict set reached $inst 1
                } elseif {![[$inst getMaster] isBlock] && [passes_signal $inst]} {
                    lappend pending [output_net $inst]
                }
            }
        }
        list [expr {[dict size $reached] == [llength $all]}] \
            "scan_en reaches [dict size $reached] of [llength $all] scan flip-flops through its buffers"
    }
}

# FLOW SETTINGS

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The value of `set NAME VALUE` in a script, where exactly one such line sets it
proc script_value {path name} {
    set values {}
    foreach line [split [read_text $path] "\n"] {
        if {[regexp "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $line -> value]} {
            lappend values $value
        }
    }
    if {[llength $values] != 1} {
        error "$path sets $name [llength $values] times"
    }
    return [lindex $values 0]
}

# Every layer range of set_routing_layers -signal or -clock in the scripts, as {script option range}
proc routing_settings {paths} {
    set settings {}
    foreach path $paths {
        foreach line [split [read_text $path] "\n"] {
            if {[regexp {^\s*#} $line] || ![regexp {set_routing_layers} $line]} continue
            foreach option {-signal -clock} {
                if {[regexp -- "$option\\s+(\\S+)" $line -> range]} {
                    lappend settings [list $path $option $range]
                }
            }
        }
    }
    return $settings
}

proc routing_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$name is no routing layer"
    }
    return [$layer getRoutingLevel]
}

# STANDARD-CELL AREA OF THE SYNTHESIZED NETLIST
# Each instance line of the flat netlist names its cell first; the area is the cell's LEF size.
proc netlist_cell_area {path} {
    set db [ord::get_db]
    set area 0.0
    set cells 0
    set unknown {}
    foreach line [split [read_text $path] "\n"] {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} continue
        if {$cell eq "module"} continue
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            lappend unknown $cell
            continue
        }
        if {[$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    if {[llength $unknown]} {
        error "cells without a LEF view in $path: [first_few [lsort -unique $unknown]]"
    }
    if {!$cells} {
        error "no standard cells found in $path"
    }
    return [list $area $cells]
}

# PARTITION

proc check_partition {} {
    global ant_def ant_netlist ant_outline ant_floorplan_script ant_routing_scripts
    global target_utilization utilization_tolerance highest_signal_layer ant_chains
    set level prach_ant

    read_def $ant_def
    set block [ord::get_db_block]
    set die [box_list [$block getDieArea]]
    set core [box_list [$block getCoreArea]]
    lassign $die dx0 dy0 dx1 dy1
    lassign $core cx0 cy0 cx1 cy1

    # SETTINGS OF THE FLOW
    set halo_setting ""
    check $level "halo width in the flow" {
        set halo_setting [script_value $ant_floorplan_script halo]
        list [string is double -strict $halo_setting] "$halo_setting um ($ant_floorplan_script)"
    }

    # SRAMS BY MASTER AND NAME
    set ingest [one_instance $block RM_IHPSG13_1P_* *ingest_mem*]
    set bank0 [one_instance $block RM_IHPSG13_2P_* *bank0_mem*]
    set bank1 [one_instance $block RM_IHPSG13_2P_* *bank1_mem*]
    set srams [list $ingest $bank0 $bank1]

    # UTILIZATION AT THE FLOORPLAN
    check $level "starting utilization" {
        set halo [dbu $halo_setting]
        lassign [netlist_cell_area $ant_netlist] cell_area cells
        set kept_out [union_area [lmap sram $srams {clip [grow [box_list [$sram getBBox]] $halo] $core}]]
        set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
        set free [expr {($core_area - $kept_out) / [dbu 1] / [dbu 1]}]
        set utilization [expr {100.0 * $cell_area / $free}]
        set figure [format "%.1f%% = %.0f um2 of %d cells at synthesis / %.0f um2 of core free of SRAMs and %s um halos, target %.0f +- %.0f" \
            $utilization $cell_area $cells $free $halo_setting $target_utilization $utilization_tolerance]
        if {[file exists $ant_outline] && [regexp {at synthesis[^=]*=\s*([0-9.]+)\s*%} [read_text $ant_outline] -> reported]} {
            append figure " (outline report: $reported%)"
        }
        list [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $figure
    }

    # MACRO COLUMN
    foreach sram $srams role {ingest "bank 0" "bank 1"} target {R0 R0 MX} {
        check $level "orientation of $role" {
            list [expr {[$sram getOrient] eq $target}] "[$sram getName] [$sram getOrient], target $target"
        }
    }
    check $level "macro order north to south" {
        lassign [box_list [$ingest getBBox]] ix0 iy0 ix1 iy1
        lassign [box_list [$bank0 getBBox]] ax0 ay0 ax1 ay1
        lassign [box_list [$bank1 getBBox]] bx0 by0 bx1 by1
        list [expr {$iy0 >= $ay1 && $ay0 >= $by1}] \
            [format "ingest y %.2f-%.2f, bank 0 y %.2f-%.2f, bank 1 y %.2f-%.2f um" \
                [um $iy0] [um $iy1] [um $ay0] [um $ay1] [um $by0] [um $by1]]
    }
    check $level "macro column on the west" {
        set halo [dbu $halo_setting]
        set wests [lmap sram $srams {[$sram getBBox] xMin}]
        set easts [lmap sram $srams {[$sram getBBox] xMax}]
        set shared [expr {[tcl::mathfunc::min {*}$easts] - [tcl::mathfunc::max {*}$wests]}]
        set offset [expr {[tcl::mathfunc::max {*}$wests] - $cx0}]
        list [expr {$shared > 0 && $offset <= 2 * $halo}] \
            [format "west edges %.2f to %.2f um from the core's west edge (at most 2 halos), %.2f um shared width" \
                [um [expr {[tcl::mathfunc::min {*}$wests] - $cx0}]] [um $offset] [um $shared]]
    }

    # KEEP-OUTS
    check $level "keep-outs" {
        set halo [dbu $halo_setting]
        set inside {}
        foreach sram $srams {
            set keep_out [grow [box_list [$sram getBBox]] $halo]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
                if {[overlaps [box_list [$inst getBBox]] $keep_out]} {
                    lappend inside "[$inst getName]@[$sram getName]"
                }
            }
        }
        list [expr {![llength $inside]}] "standard cells within $halo_setting um of an SRAM: [llength $inside][expr {[llength $inside] ? " ([first_few $inside])" : ""}]"
    }

    # PINS
    # Signal pins only: the supply pins are the TopMetal1 straps over the whole partition.
    set bterms [signal_ports $block]
    check $level "pins on the north edge" {
        set wrong {}
        foreach bterm $bterms {
            set edge [port_edge $block $bterm]
            if {$edge ne "north"} {
                lappend wrong "[$bterm getName]:$edge"
            }
        }
        list [expr {[llength $bterms] > 0 && ![llength $wrong]}] \
            "[expr {[llength $bterms] - [llength $wrong]}] of [llength $bterms] pins[expr {[llength $wrong] ? "; off it: [first_few $wrong]" : ""}]"
    }
    check $level "pins in the east half" {
        set middle [expr {($dx0 + $dx1) / 2}]
        set wrong {}
        set west_most $dx1
        foreach bterm $bterms {
            lassign [port_box $bterm] x0 y0 x1 y1
            set west_most [expr {min($west_most, $x0)}]
            if {$x0 < $middle} {
                lappend wrong [$bterm getName]
            }
        }
        list [expr {![llength $wrong]}] \
            [format "westmost pin at x %.2f um, middle of the die %.2f um%s" [um $west_most] [um $middle] \
                [expr {[llength $wrong] ? "; west of it: [first_few $wrong]" : ""}]]
    }
    check $level "pwr_* pins nearest the east edge" {
        set powers [ports_matching $block pwr_*]
        if {![llength $powers]} {
            error "no port matches pwr_*"
        }
        set power_west [tcl::mathfunc::min {*}[lmap b $powers {lindex [port_box $b] 0}]]
        set others [lmap b $bterms {expr {[string match pwr_* [$b getName]] ? [continue] : [lindex [port_box $b] 2]}}]
        set other_east [tcl::mathfunc::max {*}$others]
        list [expr {$power_west > $other_east}] \
            [format "%d pwr_* pins from x %.2f um, the other %d pins up to x %.2f um" \
                [llength $powers] [um $power_west] [llength $others] [um $other_east]]
    }

    # ROUTING LAYERS
    check $level "signal routing layers in the flow" {
        set top_level [routing_level $highest_signal_layer]
        set settings [routing_settings $ant_routing_scripts]
        if {![llength $settings]} {
            error "no set_routing_layers in [join $ant_routing_scripts { }]"
        }
        set wrong {}
        set ranges {}
        foreach setting $settings {
            lassign $setting path option range
            lassign [split $range -] low high
            lappend ranges "[file tail $path] $option $range"
            if {[routing_level $high] > $top_level} {
                lappend wrong "[file tail $path] $option $range"
            }
        }
        list [expr {![llength $wrong]}] \
            "[join [lsort -unique $ranges] {, }]; highest allowed $highest_signal_layer[expr {[llength $wrong] ? "; above it: [join $wrong {, }]" : ""}]"
    }
    check $level "pin layers" {
        set top_level [routing_level $highest_signal_layer]
        set used [dict create]
        set wrong {}
        foreach bterm $bterms {
            foreach layer [port_layers $bterm] {
                dict incr used $layer
                if {[routing_level $layer] > $top_level} {
                    lappend wrong "[$bterm getName]:$layer"
                }
            }
        }
        list [expr {![llength $wrong]}] \
            "pins on [join [dict keys $used] { and }], highest allowed $highest_signal_layer[expr {[llength $wrong] ? "; above it: [first_few $wrong]" : ""}]"
    }

    # SCAN
    check_chains $level $block $ant_chains ""
}

# TOP

proc check_top {} {
    global top_def ant_lef channel_limit aspect_low aspect_high top_chains
    set level prach_top

    read_lef $ant_lef
    read_def $top_def
    set block [ord::get_db_block]
    lassign [box_list [$block getDieArea]] dx0 dy0 dx1 dy1
    lassign [box_list [$block getCoreArea]] cx0 cy0 cx1 cy1

    # PARTITIONS BY MASTER AND NAME
    set ants {}
    foreach index {0 1 2 3} {
        lappend ants [one_instance $block prach_ant u_ant$index]
    }
    lassign $ants ant0 ant1 ant2 ant3
    foreach ant $ants target {R0 MY MX R180} {
        check $level "orientation of [$ant getName]" {
            list [expr {[$ant getOrient] eq $target}] "[$ant getOrient], target $target"
        }
    }
    check $level "2 x 2 array" {
        lassign [box_list [$ant0 getBBox]] a0x0 a0y0 a0x1 a0y1
        lassign [box_list [$ant1 getBBox]] a1x0 a1y0 a1x1 a1y1
        lassign [box_list [$ant2 getBBox]] a2x0 a2y0 a2x1 a2y1
        lassign [box_list [$ant3 getBBox]] a3x0 a3y0 a3x1 a3y1
        # u_ant0 north-west, u_ant1 north-east, u_ant2 south-west, u_ant3 south-east, in rows and columns
        set rows [expr {$a0y0 == $a1y0 && $a2y0 == $a3y0 && $a0y0 >= $a2y1 && $a1y0 >= $a3y1}]
        set columns [expr {$a0x0 == $a2x0 && $a1x0 == $a3x0 && $a1x0 >= $a0x1 && $a3x0 >= $a2x1}]
        list [expr {$rows && $columns}] \
            [format "u_ant0 at (%.2f %.2f), u_ant1 at (%.2f %.2f), u_ant2 at (%.2f %.2f), u_ant3 at (%.2f %.2f) um" \
                [um $a0x0] [um $a0y0] [um $a1x0] [um $a1y0] [um $a2x0] [um $a2y0] [um $a3x0] [um $a3y0]]
    }
    check $level "channels" {
        set limit [dbu $channel_limit]
        set gaps [list \
            [expr {[[$ant1 getBBox] xMin] - [[$ant0 getBBox] xMax]}] \
            [expr {[[$ant3 getBBox] xMin] - [[$ant2 getBBox] xMax]}] \
            [expr {[[$ant0 getBBox] yMin] - [[$ant2 getBBox] yMax]}] \
            [expr {[[$ant1 getBBox] yMin] - [[$ant3 getBBox] yMax]}]]
        set passed 1
        foreach gap $gaps {
            if {$gap <= 0 || $gap > $limit} {
                set passed 0
            }
        }
        lassign $gaps north south west east
        list $passed [format "east-west %.2f um (north row) and %.2f um (south row), north-south %.2f um (west) and %.2f um (east), limit %.0f um" \
            [um $north] [um $south] [um $west] [um $east] $channel_limit]
    }

    # PROFILE MEMORIES
    # The north strip is the core north of the channel between the partition rows, outside the
    # partitions: the band above the array and the shoulders beside the north-row partitions.
    set array_north [expr {max([[$ant0 getBBox] yMax], [[$ant1 getBBox] yMax])}]
    set channel_north [expr {min([[$ant0 getBBox] yMin], [[$ant1 getBBox] yMin])}]
    foreach index {0 1} {
        check $level "profile memory $index in the north strip" {
            set memory [one_instance $block RM_IHPSG13_1P_* *prof${index}_mem*]
            set box [box_list [$memory getBBox]]
            set clear 1
            foreach ant $ants {
                if {[overlaps $box [box_list [$ant getBBox]]]} {
                    set clear 0
                }
            }
            lassign $box x0 y0 x1 y1
            set inside [expr {$x0 >= $cx0 && $x1 <= $cx1 && $y1 <= $cy1 && $y0 >= $channel_north}]
            set place [expr {$y0 >= $array_north ? "above the partitions" : "beside the north-row partitions"}]
            list [expr {$clear && $inside}] "[$memory getName] [$memory getOrient] at [box_text $box], $place"
        }
    }

    # DIE
    check $level "die aspect ratio" {
        set ratio [expr {double($dx1 - $dx0) / ($dy1 - $dy0)}]
        list [expr {$ratio >= $aspect_low && $ratio <= $aspect_high}] \
            [format "%.3f (%.2f x %.2f um, width over height), limits %.2f to %.2f" \
                $ratio [um [expr {$dx1 - $dx0}]] [um [expr {$dy1 - $dy0}]] $aspect_low $aspect_high]
    }

    # PINS BY EDGE
    foreach {pattern edge} {bin* west desc* north rpt* east clk north rst_n west} {
        check $level "pins $pattern on the $edge edge" {
            lassign [ports_off_edge $block $pattern $edge] count wrong
            list [expr {![llength $wrong]}] \
                "[expr {$count - [llength $wrong]}] of $count[expr {[llength $wrong] ? "; elsewhere: [first_few $wrong]" : ""}]"
        }
    }

    # SCAN
    # Top chain 2A+k runs through chain k of partition A.
    check_chains $level $block $top_chains {{chain} {return "u_ant[expr {$chain / 2}]\[[expr {$chain % 2}]\]"}}
}

# LEVELS

foreach file [kit_lef_files] {
    read_lef $file
}
foreach level $levels {
    switch $level {
        prach_ant {set inputs [list $ant_def $ant_netlist $ant_floorplan_script]}
        prach_top {set inputs [list $top_def $ant_lef]}
        default {
            report $level inputs 0 "unknown level"
            continue
        }
    }
    set missing [lmap path $inputs {expr {[file exists $path] ? [continue] : $path}}]
    if {[llength $missing]} {
        report $level inputs 0 "missing [join $missing { }]"
        continue
    }
    report $level inputs 1 [join $inputs " "]
    if {[catch {check_[string map {prach_ant partition prach_top top} $level]} result]} {
        report $level checks 0 "stopped: $result"
    }
    # One design at a time: the next level starts from the kit's views alone
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
}

puts "check_layout: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
