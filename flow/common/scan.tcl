# Scan insertion by database edits: the router has no scan commands.
#
# swap_scan_flops replaces every flip-flop of synthesis by the mux-D scan flip-flop, in place and
# under the same name, with its scan enable on the scan_en port. stitch_scan_chains then links
# the scan flip-flops into chains by their placed locations, from scan_in[k] to scan_out[k].

set scan_plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbp_1

proc scan_net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    global scan_plain_flop scan_flop
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_flop]
    set enable [scan_net_of_port scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_plain_flop} {
            continue
        }
        # Connections and place of the plain flip-flop
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set placed [$inst isPlaced]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        # The scan flip-flop under the same name, on the same nets
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$placed} {
            $scan setOrient $orient
            $scan setLocation $x $y
            $scan setPlacementStatus PLACED
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flip-flops swapped to $scan_flop"
    return $swapped
}

# Orders cells in upright strips, down the first strip, up the next and so on, so that each link
# of a chain runs to a neighbour; an even number of strips ends the chain at the north edge,
# where the scan ports are.
proc scan_order {cells west east strips} {
    set width [expr {double($east - $west) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach cell $cells {
            lassign [$cell getLocation] x y
            set index [expr {min($strips - 1, int(($x - $west) / $width))}]
            if {$index == $strip} {
                lappend members [list $y $x $cell]
            }
        }
        if {$strip % 2 == 0} {
            set members [lsort -real -decreasing -index 0 $members]
        } else {
            set members [lsort -real -increasing -index 0 $members]
        }
        foreach member $members {
            lappend order [lindex $member 2]
        }
    }
    return $order
}

# Chains by location: the scan flip-flops are parted at their median x into as many chains as
# there are scan_in ports, west to east, each of about the same length.
proc stitch_scan_chains {chains {strip_width 60.0}} {
    set block [ord::get_db_block]
    set cells {}
    # Every scan flip-flop, also those that timing repair has resized since the swap
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend cells [list $x $inst]
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set per_chain [expr {int(ceil(double($count) / $chains))}]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set part [lrange $cells [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set members [lmap item $part {lindex $item 1}]
        set west [lindex $part 0 0]
        set east [expr {[lindex $part end 0] + 1}]
        set strips [expr {max(2, 2 * int(ceil(($east - $west) / [dbu $strip_width] / 2.0)))}]
        set order [scan_order $members $west $east $strips]

        # scan_in[k] into the first, each Q into the next one's scan input
        set previous [scan_net_of_port "scan_in\[$chain\]"]
        foreach cell $order {
            [$cell findITerm SCD] connect $previous
            set previous [[$cell findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$cell getName]_scan_q"]
                [$cell findITerm Q] connect $previous
            }
        }

        # The last Q to scan_out[k], through the port's buffer where synthesis left one
        set port_net [scan_net_of_port "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne ""} {
                $driver disconnect
            }
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
                $iterm connect $previous
            }
            [$block findBTerm "scan_out\[$chain\]"] connect $previous
        }
        lappend report [list $chain [llength $order] $strips]
    }

    # Tie cells that no longer drive anything
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    foreach item $report {
        lassign $item chain length strips
        puts "scan: chain $chain holds $length flip-flops in $strips strips"
    }
}
