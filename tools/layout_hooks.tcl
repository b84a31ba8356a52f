# FLOORPLAN
# Tracks moved into step with the rows where they miss the cells' pins or lie too near the rails
proc align_tracks_to_rows {} {
    align_tracks
}

# PLACEMENT
# Global placement with a fixed seed; ARGS are the placer's other options.
proc place_globally {seed args} {
    global_placement {*}$args -random_seed $seed
}

# Repair of slew, load and wire length that also buffers the nets of ports held by case analysis
proc repair_design_with_case_ports {args} {
    repair_design {*}$args -case_ports
}

# CLOCK TREE
# The tree with a bound on all skew, a reserve for routing included; ARGS are the builder's
# other options.
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# A built tree evened out again on estimated or globally routed wires
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# A routed tree evened out again: its nets extracted with RULES and routed again with SEED,
# within SECONDS of the router's wall time
proc even_routed_clock_tree {max_skew rules seed seconds} {
    repair_clock_tree -max_skew $max_skew \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -or_seed $seed -droute_time_limit $seconds]
}

# ROUTING
# Nets held to a range of routing layers, such as Metal5-TopMetal1
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Detailed routing with SEED that stops after SECONDS of wall time with its violations left,
# written to REPORT. LEAVE_SECONDS of that time are kept from the antenna cure for later steps.
proc route_within_time {report seed seconds {leave_seconds ""}} {
    set command [list detailed_route -output_drc $report -or_seed $seed -droute_time_limit $seconds]
    if {$leave_seconds ne ""} {
        lappend command -leave_time $leave_seconds
    }
    {*}$command -verbose 1
}

# The router's check of the wires as they are, written to REPORT; nothing is routed
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report
}

# Faults of the wiring by metal alone: opens, dead ends, rings and joints
proc count_wiring_faults {} {
    return [check_wiring]
}

# EXTRACTION AND TIMING
# Rules of the extraction, which the estimates then follow
proc read_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extracted wires handed to the timer; EXACT 1 extracts every net exactly
proc extract_for_timing {rules {exact 0}} {
    if {$exact} {
        extract_parasitics -for_timing -exact -ext_model_file $rules
    } else {
        extract_parasitics -for_timing -ext_model_file $rules
    }
}

# Timing, repairs and reports as a sign-off by the Liberty tables on extracted wires reads them.
# BLOCK_COVER under 1 takes load off early wires over and along the blocks (0.99 for a cover of
# grounded metal).
proc time_by_signoff_tables {{block_cover ""}} {
    if {$block_cover eq ""} {
        set_signoff_aim -plain
    } else {
        set_signoff_aim -plain -cover $block_cover
    }
}

# Repair of setup, hold, slew and load on extracted wires, in rounds that route the changed nets
# again and are undone where they lose. Settings as pairs: rounds, setup_margin and hold_margin
# (ns), slew_margin and cap_margin (per cent of each limit), rules (of the extraction), exact
# (1: every net extracted exactly, 0 by default), seed and seconds (of the detailed router).
proc repair_routed_wires {args} {
    set settings [dict merge {exact 0} $args]
    set extraction [list -ext_model_file [dict get $settings rules]]
    if {[dict get $settings exact]} {
        lappend extraction -exact
    }
    repair_routed_timing -rounds [dict get $settings rounds] \
        -setup_margin [dict get $settings setup_margin] -hold_margin [dict get $settings hold_margin] \
        -design_args [list -slew_margin [dict get $settings slew_margin] -cap_margin [dict get $settings cap_margin]] \
        -extract_args $extraction \
        -route_args [list -or_seed [dict get $settings seed] -droute_time_limit [dict get $settings seconds]]
}

# FILES
# The design with the layouts of its cells as one GDS file: LAYERS is the layer file of the
# layout viewer's technology, CELLS the GDS files of the cells, EMPTY a pattern on the names of
# cells that may have no layout.
proc write_merged_gds {layers cells empty file} {
    write_gds -tech $layers -cells $cells -allow_empty $empty $file
}
