Antenna partition prach_ant: routed layout
=========================================

The partition runs from synthesis to GDS through the stages of ``flow/ant/`` (``make final-ant``;
hand-off views by ``make abstract-ant``), with fixed seeds and four threads. The sign-off run is
``signoff run signoff/prach_ant.toml --out build/signoff/prach_ant.full``.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed; 2 failed, both listed in ``signoff/pending``:

- ``gatesim`` (24 of 24 items): the top's assertion ``emission_for_head`` in
  ``rtl/top/top_report.sv`` fails at the first clock edge in the gate runs that start from random
  and all-ones states. Only the top's reset register disables it, and that register starts at 0
  there, while the partition's ``det_valid`` register starts at 1 and the partition's own reset
  stage follows a cycle later. The runs from x (RTL) pass. This is for the top's RTL.
- ``record``: ``runs/signoff.csv`` has no row for the partition until a run with ``--record``
  is committed.

Every layout check passed: placement, macros, grid, routing (0 router violations), antenna,
DRC (0), LVS, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions,
power (21.1 mW) and IR drop (0.11% of the supply).

Figures
-------

=====================================  ==========================================
Cells at synthesis                     11,577 (11,161 logic cells, 1,326 registers)
Cells after routing                    14,199 without fillers, 211,336 um2
Die                                    889.44 x 967.68 um (core 869.28 x 945.00 um)
Utilization at the floorplan           51.6% (cell area at synthesis over the core
                                       free of SRAMs and halos, 313,140 um2)
Utilization after routing              67.5% of the same free area; 80.7% with the
                                       SRAMs over the whole core
Local density after routing            ingest band 66.6%, butterfly gap 66.5%,
                                       logic column 69.3%
Clock insertion delay (slow)           1.554 ns at the registers
Clock skew                             0.118 ns; at port registers 0.074 ns
Clock slew at register pins            56 ps
Clock buffers                          420 from the tree, plus one for the SRAMs' branch
Router violations, DRC, antennas       0, 0, 0
Wire                                   788 mm, 106,103 vias, Metal1 to Metal5 only
=====================================  ==========================================

Slack by mode and corner (sign-off, extracted wires, ns; TNS is 0 in every case)

========  ==============  ===========  ============
Mode      Corner          Setup WNS    Hold WNS
========  ==============  ===========  ============
func      slow            1.051        0.372
func      typical         3.255        0.224
func      fast            3.943        0.132
shift     slow            22.267       0.421
shift     typical         23.521       0.252
shift     fast            24.209       0.148
========  ==============  ===========  ============

Worst paths
-----------

Setup (func, slow): ``u_seq.result_power`` to ``u_bfly.bank0_wr_data[31]``, 1.051 ns: the
butterfly's adder chain behind the sequencer's control bit, 6.6 ns of logic. The next ones are the
butterfly's own paths, ``u_bfly.coefficient[2][2]`` to ``u_bfly.product_low[2][23]`` (1.075 ns)
and ``u_bfly.product_low[3][1]`` to ``u_bfly.bank1_wr_data[15]`` (1.076 ns).

Hold (func, fast): ``u_ingest.mem_wdata[59]`` to the ingest buffer's data input
(``u_ingest_mem.u_sram``), 0.132 ns, against the SRAM's hold time of 0.372 ns.

The SRAM read paths, which bound the placement, now have 1.48 ns (bank 0), 1.49 ns (bank 1)
and 1.58 ns (ingest buffer) at the slow corner; the paths into the SRAMs have 5.66 ns or more.

Changes and their effect
------------------------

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

- ``gatesim`` and ``record`` as above.
- ``rtl``: equivalence passes, but 197 of 4,987 compare points (butterfly write data) rest on
  random cycles rather than a proof.
- The DRC run leaves out density (the sign-off's note); the SRAMs are checked as black boxes.

Pictures: ``runs/prach_ant/placed.png`` (placement) and ``runs/prach_ant/routed.png`` (routed,
without fillers and supply nets).
