# Spare cells of the antenna partition, for a late change of the energy detector.
#
# The detector is expected to take a floor per occasion from a new descriptor field and to hold
# its decision over two occasions, late: comparator gates, a select between floors and a few
# register bits, in u_energy and beside the floor registers of u_ingest. About 1% of the
# standard cells are kept for that change as spares, in groups spread over the registers that
# it touches, so that it becomes an edit of the existing rows and routes.
#
# A group holds gates for compare and select logic (NAND2, NOR2, AOI, OAI, XOR2, XNOR2, MUX2),
# an inverter and a buffer of drive 4, and one scan flip-flop of the kind that the design uses.
# Every input is tied low through tie cells of the group, at most 8 inputs a tie cell (the
# Liberty fanout limit); the outputs stay unconnected. The gates and tie cells are dont_touch,
# so that repairs neither size nor remove them. The flip-flops are not: a dont_touch flip-flop
# stops the tree builder. Their clock pins are tied low with the rest, so that they are no clock
# sinks, and their reset is held, so that their outputs are defined.
#
# Every spare is named spare_<group>_<kind>_<index> (kinds nand2, nor2, a21oi, o21ai, a22oi,
# xor2, xnor2, mux2, inv, buf, flop) and every tie cell spare_<group>_tie_<index>, on the nets
# spare_<group>_low_<index>. A change takes a gate by lifting dont_touch from it and from its tie
# cell (unset_dont_touch), moving its inputs from the tie net to the new nets and its output onto
# the net that it drives. It takes a flip-flop by moving CLK to the leaf net of the clock gate
# that clocks its neighbours (in u_energy, u_energy.u_sum_gate), RESET_B to the net on the
# RESET_B pins of those neighbours, D and Q to the new logic, and SCD and SCE into a scan chain
# (or SCE to scan_en and SCD to a tie cell). The touched nets are then routed again
# (global_route -start_incremental and -end_incremental, detailed_route).

# SPARE MIX
# Kit cell and count in one group
set spare_group_mix {
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_xor2_1    1
    sg13g2_xnor2_1   1
    sg13g2_mux2_1    2
    sg13g2_inv_4     1
    sg13g2_buf_4     1
    sg13g2_sdfrbp_1  1
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Share of the standard cells kept as spares
set spare_share 0.01

# Registers that the change touches: the detector's sum, decision and done flag, and the
# announced floor with the detection result in the ingest unit
set spare_anchor_patterns {u_energy.energy* u_energy.hit* u_energy.done* u_ingest.ann_floor* u_ingest.det_hit*}

# A group is laid out in rows of about this width around its centre, before legal placement
set spare_row_width 40.0

# Kind of a spare in its name: the kit cell without prefix and drive
proc spare_kind {master} {
    global spare_flop
    if {$master eq $spare_flop} {
        return flop
    }
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc standard_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            incr count
        }
    }
    return $count
}

# Centres of the groups: the anchor registers sorted from south to north, parted into as many
# runs of equal length as there are groups, and the mean place of each run
proc spare_group_centres {groups} {
    global spare_anchor_patterns
    set anchors {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $spare_anchor_patterns {
            if {[string match $pattern $name] && [$inst isPlaced]} {
                set box [$inst getBBox]
                lappend anchors [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $anchors] < $groups} {
        error "spares: [llength $anchors] anchor registers for $groups groups"
    }
    set anchors [lsort -integer -index 0 $anchors]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $anchors] / $groups}]
        set last [expr {($group + 1) * [llength $anchors] / $groups - 1}]
        set sum_x 0
        set sum_y 0
        foreach anchor [lrange $anchors $first $last] {
            lassign $anchor y x
            incr sum_x $x
            incr sum_y $y
        }
        set members [expr {$last - $first + 1}]
        lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    }
    return $centres
}

# The row whose middle lies nearest to y
proc spare_nearest_row {y} {
    set best ""
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Lays cells side by side in rows centred on (x, y): the nearest row first, then the rows above
# and below it in turn. Legal placement afterwards moves them to free sites close by.
proc spare_lay_out {cells x y} {
    global spare_row_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [spare_nearest_row $y]
    set row_height [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
    set site_width [[$row getSite] getWidth]
    set origin_x [[$row getBBox] xMin]
    set base_y [[$row getBBox] yMin]
    set row_width [dbu $spare_row_width]

    set line 0
    set used 0
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$used > 0 && $used + $width > $row_width} {
            incr line
            set used 0
        }
        # rows 0, +1, -1, +2, -2 ... from the nearest one
        set offset [expr {($line + 1) / 2 * ($line % 2 == 1 ? 1 : -1)}]
        set cell_y [expr {$base_y + $offset * $row_height}]
        set cell_x [expr {$x - $row_width / 2 + $used}]
        set cell_x [expr {$origin_x + ($cell_x - $origin_x) / $site_width * $site_width}]
        set cell_x [expr {max([$core xMin], min($cell_x, [$core xMax] - $width))}]
        set cell_y [expr {max([$core yMin], min($cell_y, [$core yMax] - $row_height))}]
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus PLACED
        incr used $width
    }
}

# Input pins of a cell, without the supplies
proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Adds the spare groups to the placed design, ahead of legal placement; returns their names
proc add_spare_cells {} {
    global spare_group_mix spare_flop spare_tie spare_tie_fanout spare_share
    set block [ord::get_db_block]
    set db [ord::get_db]

    # GROUPS
    set group_size 0
    foreach {master count} $spare_group_mix {
        incr group_size $count
    }
    set cells [standard_cell_count]
    set groups [expr {max(1, round($cells * $spare_share / $group_size))}]
    puts "spares: $cells standard cells x $spare_share / $group_size cells a group = $groups groups"

    set names {}
    set group 0
    foreach centre [spare_group_centres $groups] {
        lassign $centre centre_x centre_y

        # Spare cells of the group
        set spares {}
        foreach {master_name count} $spare_group_mix {
            set master [$db findMaster $master_name]
            set kind [spare_kind $master_name]
            for {set index 0} {$index < $count} {incr index} {
                lappend spares [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
            }
        }

        # Tie cells: each takes whole spare cells while it drives at most spare_tie_fanout pins.
        # The layout order puts each tie cell before the spares that it drives.
        set tie_master [$db findMaster $spare_tie]
        set order {}
        set tie ""
        set net ""
        set load 0
        set ties 0
        foreach spare $spares {
            set pins [spare_inputs $spare]
            if {$tie eq "" || $load + [llength $pins] > $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$ties"]
                set net [odb::dbNet_create $block "spare_${group}_low_$ties"]
                [$tie findITerm L_LO] connect $net
                lappend order $tie
                lappend names [$tie getName]
                incr ties
                set load 0
            }
            foreach pin $pins {
                $pin connect $net
            }
            incr load [llength $pins]
            lappend order $spare
            lappend names [$spare getName]
        }

        spare_lay_out $order $centre_x $centre_y
        puts [format "spares: group %d at (%.1f, %.1f) um, %d spares and %d tie cells" \
            $group [microns $centre_x] [microns $centre_y] [llength $spares] $ties]
        incr group
    }
    global_connect

    # DONT_TOUCH on the gates and tie cells, not on the flip-flops
    set kept {}
    foreach name $names {
        if {[[[$block findInst $name] getMaster] getName] ne $spare_flop} {
            lappend kept $name
        }
    }
    set_dont_touch $kept
    return $names
}

# Every spare and tie cell with its place and mark, and the count of each kind
proc report_spare_cells {file} {
    set block [ord::get_db_block]
    set counts [dict create]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        dict incr counts $master
        lassign [$inst getLocation] x y
        lappend lines [format "%-24s %-16s %9.2f %9.2f %s" $name $master [microns $x] [microns $y] \
            [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]]
    }
    set channel [open $file w]
    puts $channel "spare cells of prach_ant: [llength $lines] cells of [standard_cell_count] standard cells"
    dict for {master count} $counts {
        puts $channel [format "  %-16s %4d" $master $count]
    }
    puts $channel ""
    puts $channel [format "%-24s %-16s %9s %9s %s" name cell x_um y_um mark]
    foreach line [lsort $lines] {
        puts $channel $line
    }
    close $channel
}
