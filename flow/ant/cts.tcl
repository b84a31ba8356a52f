# Clock tree of the antenna partition, and timing repair behind it.
#
# The clock has one level of gates: every register and every SRAM clock pin sits behind one
# instance of the clock gate wrapper, and no gate drives another. The tree therefore has a trunk
# from the clk port to the gates' clock inputs and a leaf tree under each gate's output. The
# Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
#
# The SRAMs are clocked early. Their read data reach the capture registers at their pins about
# 7 ns after the clock at the slow corner, and this read path is the tightest of the partition,
# while the paths into the SRAMs' address and data pins have time to spare and need hold (up to
# 0.4 ns at the fast corner). So the SRAMs' clock gates hang on a branch of their own, taken
# from the clk port ahead of the tree's trunk.
#
# After the tree the constraints are read again, so that the port budgets count from the mean
# clock arrival, and setup is repaired at the slow corner, then hold at the fast corner with a
# margin of 0.1 ns, which the SRAMs' input pins need.

source flow/common/kit.tcl
source flow/common/reports.tcl

set out build/prach_ant/cts
file mkdir $out

read_kit_lefs
read_kit_corners {slow fast}
read_db build/prach_ant/place/place.odb
read_sdc flow/sdc/prach_ant.func.sdc
set_kit_wire_rc
set_dont_use $kit_dont_use

# CLOCK TREE
# Leaf clusters of at most 8 sinks within 60 um; the skew bound of 0.15 ns keeps the tree from
# spending skew on purpose, which the port budgets, counted from the mean arrival, would pay for.
build_clock_tree 0.15 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
report_cts -out_file $out/tree.rpt

# SRAM CLOCK BRANCH
# The tree hangs the SRAMs' clock gates on its trunk beside the other gates, behind buffers that
# hold them back to the registers' delay. Instead they get a branch of their own: one buffer on
# the clk port, amid the SRAMs' gates, drives all of them, so that each SRAM is clocked about
# 0.8 ns before the registers that capture its read data (slow corner).
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set gate_pins {}
set sum_x 0
set sum_y 0
foreach sram [find_macros *] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set gate [$driver getInst]
        lappend gate_pins [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        incr sum_x $x
        incr sum_y $y
        puts "clock: [$sram getName]/[[$iterm getMTerm] getName] behind [$gate getName]"
    }
}
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer]
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$branch_buffer findITerm X] connect $branch_net
foreach pin $gate_pins {
    $pin disconnect
    $pin connect $branch_net
}
$branch_buffer setLocation [expr {$sum_x / [llength $gate_pins]}] [expr {$sum_y / [llength $gate_pins]}]
$branch_buffer setPlacementStatus PLACED
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc flow/sdc/prach_ant.func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_level_timing $out prach_ant "estimated wires of the placement, clock tree built"
report_corner_timing $out {slow fast}
report_clock_skew -digits 3 > $out/skew.rpt
report_clock_latency -digits 3 >> $out/skew.rpt

write_db $out/cts.odb
