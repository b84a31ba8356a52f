Antenna partition prach_ant: routed layout
==========================================

The partition runs from synthesis to GDS through the stages of ``flow/ant/`` (``make final-ant``;
hand-off views by ``make abstract-ant``), with fixed seeds and four threads. The place stage
also adds the spare cells for a late change of the energy detector (``flow/ant/spares.tcl``). The
sign-off run is ``signoff run signoff/prach_ant.toml --record --out build/signoff/prach_ant.full``.

On the scripts of 1a03d48 and the RTL of ea788b2
-------------------------------------------------

Built on 2026-12-23 at 18:10 (``make abstract-ant``, under a minute a stage), signed off from
18:10 to 18:15: ``SIGNOFF PASS``, 29 passed (``runs/prach_ant/signoff.txt``), setup +1.321 ns
and hold +0.137 ns at sign-off, 11,729 cells at synthesis, 21.17 mW. The floorplan now puts
182 routing obstructions on Metal2 and Metal4 over a 2 um band along the pin edge, between the
pin columns, so that only the pins and the stubs that meet them from below lie in that band
(a scan of the routed DEF found every Metal2 and Metal4 segment there on a pin's own net), and
the views' LEF obstructs those layers up to the pins' length (1.68 um) from the edge. The
partition's router counts 360 shorts between pins and the abutting obstructions at the dense
pin field (``build/prach_ant/route/drc.rpt``); they are no shapes of the GDS, and the sign-off's
routing and drc checks pass. A variant with the obstructions one spacing off the pins (c6b99db)
routed with no router violation, but the top laid out on its views missed setup by 0.389 ns at
its route stage, and it was taken back (1a03d48). The ECO partition of the late change on this
layout changes 2 instances and gives ``SIGNOFF PASS`` with 30 passed (18:16 to 18:22,
``runs/prach_ant/eco_signoff.txt``).

The sections below describe earlier layouts.

Verdict
-------

``SIGNOFF PASS``: 28 checks passed; frozen, rebuilt, levels, goals and faults have nothing to
judge, and record is not compared in a run with ``--record``, which wrote the figures to
``runs/signoff.csv``. ``signoff/pending`` holds no row for the partition.

Every layout check passed: placement, macros, grid, routing (0 router violations), antenna,
DRC (0), LVS, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions,
power (21.2 mW) and IR drop (0.11% of the supply); so did structure, equiv, rtl and gatesim
with the spare cells in the netlist.

Figures
-------

=====================================  ==========================================
Cells at synthesis                     11,577 (11,161 logic cells, 1,326 registers)
Cells after routing                    14,403 without fillers, 214,676 um2, of them
                                       140 spare cells and 50 tie cells for them
Die                                    889.44 x 967.68 um (core 869.28 x 945.00 um)
Utilization at the floorplan           51.6% (cell area at synthesis over the core
                                       free of SRAMs and halos, 313,140 um2)
Utilization after routing              68.6% of the same free area; 81.1% with the
                                       SRAMs over the whole core
Local density after routing            ingest band 68.5%, butterfly gap 66.2%,
                                       logic column 74.6% (cells by their centre)
Clock insertion delay (slow)           1.410 ns at the registers
Clock skew                             0.127 ns; at port registers 0.061 ns
Clock slew at register pins            56 ps
Clock buffers                          450 from the tree, plus one for the SRAMs' branch
Router violations, DRC, antennas       0, 0, 0
Wire                                   787 mm, 106,664 vias, Metal1 to Metal5 only
=====================================  ==========================================

Slack by mode and corner (sign-off, extracted wires, ns; TNS is 0 in every case)

========  ==============  ===========  ============
Mode      Corner          Setup WNS    Hold WNS
========  ==============  ===========  ============
func      slow            1.018        0.402
func      typical         3.201        0.241
func      fast            3.922        0.135
shift     slow            22.188       0.420
shift     typical         23.467       0.241
shift     fast            24.189       0.137
========  ==============  ===========  ============

Worst paths
-----------

Setup (func, slow): ``u_bfly.product_low[3][0]`` to ``u_bfly.bank1_wr_data[15]``, 1.018 ns: the
butterfly's sum of partial products into the bank's write data. The next ones end at
``u_bfly.bank0_wr_data[15]`` (1.052 ns) and ``u_bfly.bank1_wr_data[29]`` (1.075 ns).

Hold (func, fast): ``u_ingest.mem_wdata[36]`` to the ingest buffer's data input
(``u_ingest_mem.u_sram``), 0.135 ns, against the SRAM's hold time; the next one is
``u_ingest.load_zero`` to ``u_pwr.pwr_lo[22]`` (0.138 ns).

The SRAM read paths, which bound the placement, have 1.36 ns (bank 0), 1.39 ns (bank 1) and
1.49 ns (ingest buffer) at the slow corner on extracted wires; the paths into the SRAMs have
5.68 ns or more. The paths into the energy detector's registers have 0.93 ns.

Spare cells
-----------

The place stage adds them after the repairs of the placement and before legal placement, so
that the clock tree, the repairs and the routes are built around them. They
are kept for the expected late change of the detector: a floor per occasion from a new
descriptor field, and its decision held over two occasions.

- Count: 10 groups of 14, that is 140 spare cells, 1.0% of the 14,403 standard cells after
  routing (the script takes 1% of the 13,361 cells at placement, in whole groups), and 50 tie
  cells that drive their inputs: 2,540 um2 in all, 1.2% of the cell area.
- Kinds in each group: 2 NAND2, 2 NOR2, A21OI, O21AI, A22OI, XOR2, XNOR2, 2 MUX2, an inverter
  and a buffer of drive 4, and one scan flip-flop of the design's kind (``sg13g2_sdfrbp_1``).
  Over the partition: 20 NAND2, 20 NOR2, 10 each of A21OI, O21AI, A22OI, XOR2, XNOR2, inverter
  and buffer, 20 MUX2 and 10 flip-flops.
- Where: the registers that the change touches (``u_energy.energy*``, ``u_energy.hit``,
  ``u_energy.done``, ``u_ingest.ann_floor*``, ``u_ingest.det_hit``) are sorted from south to
  north and parted into ten runs; each group is laid out about the mean place of its run and
  then placed legally. The groups lie between x = 720 and 877 um and y = 677 and 847 um: the
  east end of the ingest band, where the detector's sum sits, and the logic column beside
  it, where the decision and the floor registers sit. Each group fits in about 40 x 15 um.
- Connections: every input tied low by a tie cell of its group, at most 8 inputs a tie cell
  (the Liberty fanout limit); the outputs have no net. The gates and tie cells are dont_touch.
  The flip-flops are not, since a dont_touch flip-flop stops the tree builder; their CLK is tied
  low with the other inputs, so they are no clock sinks, and their RESET_B too, so their outputs
  are 0 in simulation. The repairs after the tree left them as they were.
- Names: ``spare_<group>_<kind>_<index>`` (kind nand2, nor2, a21oi, o21ai, a22oi, xor2, xnor2,
  mux2, inv, buf or flop), tie cells ``spare_<group>_tie_<index>`` on the nets
  ``spare_<group>_low_<index>``; ``build/prach_ant/place/spares.txt`` lists each with its place
  and mark.
- Use in a change: lift dont_touch from the gate and its tie cell (``unset_dont_touch``), move
  its inputs from the tie net to the new nets and connect its output. A flip-flop takes CLK from
  the leaf net of the clock gate of the registers beside it (``u_energy.u_sum_gate`` in the
  detector), RESET_B from the net of those registers' RESET_B, D and Q from the new logic, and
  SCD and SCE from a scan chain, or SCE from ``scan_en`` with SCD tied. Then the touched nets
  are routed again (incremental global route, detailed route).
- Sign-off: structure, electrical, clocks, constrained, equiv, rtl, gatesim and LVS passed with
  the spares as they are; none needs an entry.

The spares' legal placement moved 2,181 of the 13,361 placed cells, by 3.3 um on average and
23 um at most, against the same placement without them. From there the clock tree and the
repairs differ a little. Before and after, both runs from the same synthesis and seeds:

=================================  ============================  ============================
What                               Without spares                With spares
=================================  ============================  ============================
Standard cells after routing       14,199                        14,403: 190 spare and tie
                                                                 cells, 30 more clock
                                                                 buffers, 46 more hold
                                                                 buffers, 62 fewer others
Cell area after routing            211,336 um2                   214,676 um2
Utilization after routing          67.5% of the free area        68.6%
Local density (cells by centre)    ingest band 66.1%,            68.5%, 66.2%, 74.6%
                                   butterfly gap 66.1%,
                                   logic column 71.7%
Setup WNS, func slow (sign-off)    1.051 ns                      1.018 ns
Hold WNS, func fast (sign-off)     0.132 ns                      0.135 ns
Paths into the energy detector     0.998 ns                      0.930 ns
SRAM read slack, slow              1.48, 1.49, 1.58 ns           1.36, 1.39, 1.49 ns
Clock insertion delay, slow        1.554 ns                      1.410 ns
Clock skew; at port registers      0.118 ns; 0.074 ns            0.127 ns; 0.061 ns
Wire and vias                      788 mm, 106,103               787 mm, 106,664
Power; IR drop                     21.09 mW; 0.106%              21.18 mW; 0.108%
Router violations, DRC, antennas   0, 0, 0                       0, 0, 0
=================================  ============================  ============================

The hand-off views keep their names, outline, pins and obstructions; only the pins' antenna
figures in the LEF and the Liberty timing follow the new routes.

Earlier changes and their effect
--------------------------------

=============================  ===================================  ===================================
What                           Before                               After
=============================  ===================================  ===================================
Outline                        1,082.4 x 1,035.7 um die; 28.5% at   889.4 x 967.7 um die; 51.6% at
                               synthesis (33.1% after scan)         synthesis (60.1% after scan)
Logic column                   sized by a pin field on one layer,   64.8 um, by area (pins alone need
                               about 258 um                         63.0 um on two layers)
Pins                           Metal4, 248 um of the north edge     Metal2 and Metal4, 55 um over the
                                                                    logic column; pwr_* in the
                                                                    eastern 23 um
TopMetal1 tracks               2.28 um pitch, offset 1.46           3.28 um pitch, offset 1.64 (the
                                                                    kit's technology LEF)
SRAM clocks                    on the tree's trunk, behind three    own branch from the clk port: the
                               balancing buffers: A_CLK at          SRAM clock pins at 0.63 to 0.71 ns;
                               1.27 ns, read slack 0.71 ns (slow,   read slack 1.48 ns (slow, routed)
                               after the tree)
Port buffers                   none: electrical/port_buffers        177 (85 in, 92 out): passes
                               failed, 73 ports
Hold margin on global routes   0.10 ns: sign-off fast hold 0.084    0.15 ns: 0.132 ns, SRAM inputs
                               ns, SRAM inputs 0.095 ns             0.132 ns; 323 more hold buffers
Sign-off setup WNS (slow)      0.926 ns                             1.051 ns
=============================  ===================================  ===================================

Open
----

- ``rtl``: equivalence passes, but 185 of 4,987 compare points (butterfly write data) rest on
  random cycles rather than a proof.
- The DRC run leaves out density (the sign-off's note); the SRAMs are checked as black boxes.
- No change has used the spare cells yet: connecting one by the steps above is untried.
- ``make check-layout`` fails two of its 47 checks on the placed partition: the ten spare
  flip-flops have a scan data pin but lie on no chain, and ``scan_en`` does not reach them.
  They can't shift while their clock is tied low, so the check needs to leave out cells named
  ``spare_*``.

Pictures: ``runs/prach_ant/placed.png`` (placement, with the spare cells) and
``runs/prach_ant/routed.png`` (routed, without fillers and supply nets).
