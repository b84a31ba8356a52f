Chip integration of prach_top
=============================

Notes for integrating the routed top ``prach_top`` into the chip: its pins, clock, reset, scan,
supply, constraints and views, what we read back from the views, and what was not checked. The
block is 2,390.88 um by 2,392.74 um. Ports, formats and reset behaviour are specified in
"Interface and data formats"; units, clocking, modes, floorplan and power grid in
"mignonette-prach specification".

All figures are of the layout of commit 10ed455 (views written on 2026-12-21 at 19:37, sign-off
run started at 19:48, read-back at 20:17), unless a line names another.

Hand-off set
------------

``make handoff`` (the rules of ``flow/handoff.mk``) copies each level's views into
``build/handoff/frozen/prach_ant`` and ``build/handoff/frozen/prach_top``, and writes a
``MANIFEST.txt`` beside them with each file's sha256 (checked against its source) and the path
it came from. A missing source stops the target. ``make handoff-eco`` does the same into
``build/handoff/eco/`` from the ECO build folders, which ``HANDOFF_ECO_*`` variables name.

==========================  ================================================================
File (per level)            Source
==========================  ================================================================
``<level>.gds``             the final stage's GDS; the top's has the partitions and SRAMs
                            merged
``<level>.lef``             partition: its abstract; top: its views
``<level>_<corner>.lib``    slow, typical, fast: partition abstract, top views
``<level>.v``               the routed netlist (abstract or views; the same file as the final
                            stage's netlist)
``<level>.pg.v``            the netlist with supply connections, from the sign-off's export
``<level>_<corner>.spef``   slow, typical, fast: the sign-off run's extraction
``<level>.<mode>.sdc``      func and shift
==========================  ================================================================

We ran ``make -f flow/handoff.mk handoff`` on 2026-12-21: 12 files for each level, 66 MB for
the partition and 171 MB for the top; a second run had nothing to do. Pointed at a missing
views folder, and with the ECO folders absent, the target stopped with ``No rule to make
target``.

Pins
----

From the top's LEF view: 263 pins, 261 signal pins and the two supplies. Signal pins are 0.2 um
wide, on every fourth track (1.68 um apart).

======  =====  =========  =================================================================
Edge    Pins   Layer      Groups, in order along the edge
======  =====  =========  =================================================================
west    140    Metal3     ``bin1_*`` and ``bin0_*`` (35 each) at y = 2,145.8 to 2,261.7 um,
                          level with the north strip; ``bin3_*`` and ``bin2_*`` at y = 35.7
                          to 151.6 um, level with the south strip. Each antenna: 32 data,
                          ``valid``, ``last`` in, ``ready`` out
north   50     Metal4     ``rst_n`` alone at x = 68.6 um (west end, nearest the bin ports of
                          antennas 2 and 3, which it reaches in the cycle that samples it);
                          ``scan_out[3:0]`` at x = 994 to 1,000 um; ``scan_en`` and
                          ``scan_in[7:0]`` at x = 1,094 to 1,261 um; ``desc_*`` (35) at
                          x = 1,263 to 1,328 um; ``clk`` at x = 1,330.1 um
east    67     Metal3     ``rpt_*`` (64 data, ``valid``, ``last`` out, ``ready`` in) at
                          y = 2,189.5 to 2,300.3 um, level with the north strip
south   4      Metal4     ``scan_out[7:4]`` at x = 1,218 to 1,226 um, where the chains that
                          end in the south-row partitions leave
======  =====  =========  =================================================================

The LEF blocks every layer from Metal1 to TopMetal2 over the whole die, apart from the pins.

Clock
-----

One clock, ``clk``, on the north edge: 8.333 ns in ``func``, 40 ns in ``shift``, with 0.25 ns
setup and 0.05 ns hold uncertainty and 5% derates (specification, "Clocks and clock gating").
Its pin capacitance in the views is 256 fF (slow) to 205 fF (fast): the tree's
root buffer stands 1.8 mm from the pin, in the east shoulder, so the chip's clock driver sees
that wire. Insertion delay, in ns:

=========  ============================  ============================================
Corner     Views, clock tree path        Flat timing, top registers
           (min / max)                   (min / max / mean, derates included)
=========  ============================  ============================================
slow       2.166 / 3.389                 3.132 / 3.946 / 3.390
typical    1.480 / 2.281                 not read as a group
fast       1.061 / 1.676                 1.378 / 1.791 / 1.551
=========  ============================  ============================================

- Views: the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on ``clk`` in
  ``prach_top_<corner>.lib`` (``make views-top``, 19:37), rising edge at the table's first
  transition.
- Flat timing: ``make measure-flat``, its ``func`` sessions at slow and fast (run of 19:57,
  reported in "Measurements beside the sign-off", section "Layout of commit 10ed455"). The
  partitions' mean register arrivals lie 0.06 ns before to 0.24 ns after the top's at slow.
- The port budgets count from the register nearest the mean clock arrival.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, held low for at least 16 cycles. It is
registered twice at the top and once more in each partition. Its budget is that of the
descriptor port, 4.2 ns in ``func`` (specification, "Reset"; "Interface and data formats",
"Reset", for the edges at which readys and ``rpt_valid`` fall and rise). The partitions take
``rst_n`` itself through an AND gate, so the chip must drive it as a data input timed to
``clk`` within that budget; nothing in the block synchronizes it.

Scan and modes
--------------

=========  =======  =========  =========================================================
Mode       Period   scan_en    Port budgets
=========  =======  =========  =========================================================
func       8.333    0          bin 3.3 ns, desc and ``rst_n`` 4.2, rpt 4.5, scan pins
                               4.2; each reverse signal takes its stream's budget
shift      40       1          scan ports 10 ns each way; the others scaled by 40/8.333:
                               bin 15.84, desc and ``rst_n`` 20.16, rpt 21.6 ns
=========  =======  =========  =========================================================

- Eight chains from ``scan_in[k]`` to ``scan_out[k]``; chain 2A + k runs through partition A's
  chain k and a segment of top registers (specification, "Scan"). ``make measure-scan`` on the
  final netlists flushed 7 chains of 1,147 flip-flops and 1 of 1,140, with 0 wrong bits
  ("Measurements beside the sign-off", "Results").
- Mux-D scan flip-flops; the clock gates take ``scan_en`` as their test enable; the SRAMs'
  enables are held low while ``scan_en`` is high.
- No capture mode is constrained: ``func`` with ``scan_en`` = 0 and ``shift`` with
  ``scan_en`` = 1 are the only modes.

Supply
------

- Pins: ``VDD`` and ``VSS`` straps on TopMetal2, 10 um wide, across the whole width, 50 um
  apart for each net: 47 VDD straps from y = 41.34 um and 48 VSS straps from y = 16.34 um. Each
  strap is a pin shape over its length and at both ends (141 VDD and 144 VSS shapes). The
  chip joins them at the west and east edges, or with TopMetal2 straps of its own laid over
  them.
- Inside: TopMetal2 joins the partitions' TopMetal1 supply pins, TopMetal1 straps (2.2 um,
  75.6 um pitch) over the strips with Metal1 rails, and TopMetal1 straps over the two profile
  memories (specification, "Routing and power").
- Static IR drop: the specification allows 3% per rail and splits it between the levels, 1.5%
  inside a partition and 1.5% at the top; it leaves no share to the chip. With ideal supplies on
  the TopMetal2 straps the sign-off measured 0.19% (VDD) and 0.14% (VSS) at the top (run of
  13:28) and 0.11% in the partition, 0.30% together at most. Whether the chip's grid may use
  the remaining 2.70% is for the chip's own budget: the specification does not say.
- Power: 89.2 mW for the top with its four partitions (sign-off ``power``, run of 13:28).

Constraints and views by corner
-------------------------------

==========  ======================  ============================  ===========================
Corner      Kit cells and SRAMs     Block views                   Use
==========  ======================  ============================  ===========================
slow        1.08 V, 125 C (cells    ``prach_top_slow.lib``,       setup
            and SRAMs)              ``prach_top_slow.spef``
typical     1.20 V, 25 C            ``prach_top_typical.lib``,    power
                                    ``prach_top_typical.spef``
fast        1.32 V, -40 C (cells),  ``prach_top_fast.lib``,       hold
            -55 C (SRAMs)           ``prach_top_fast.spef``
==========  ======================  ============================  ===========================

- The block's own SDC files (``prach_top.func.sdc``, ``prach_top.shift.sdc``) set the clock,
  derates, ``scan_en`` case, port driver (``sg13g2_buf_4``), load (10 fF) and budgets. They
  source the sign-off's port-budget procedures from its installation and count the budgets from
  the register nearest the mean clock arrival. They apply to the block's netlist with its clock
  tree, not to a chip netlist that holds the block as a Liberty cell.
- The Liberty views were each written in a session with only their corner loaded, from the
  ``func`` SDC without its driver, with the sign-off's Liberty of the kit's cells, on the wires
  as the sign-off extracts them, their capacitance scaled by 1.12 at slow and 0.88 at fast. Each
  corner's SPEF stands beside its view (``prach_top_<corner>.spef``).
- A flat chip timing reads the top's netlist with its SPEF and each partition instance with the
  partition's netlist and SPEF (as ``make measure-flat`` does).

Read-back of the views
----------------------

We read the top's views in OpenSTA (``sta``), one corner a session, single-threaded, with the
scripts in ``scripts/handoff/`` (``bash scripts/handoff/readback.sh`` runs all sessions and
compares them, run of 2026-12-21 20:17 on the layout of 10ed455):

- view: the wrapper ``prach_top_wrapper.v`` instantiates ``prach_top`` once with the same port
  names, over ``prach_top_<corner>.lib`` and the kit's cell Liberty (for the SDC's driver),
  with the ``func`` SDC and the clock propagated.
- routed: the sign-off's export of the routed netlist and its SPEF of the corner, with the
  partition's Liberty view and the kit's cell and SRAM Liberty, the same SDC and the clock
  propagated.
- views' wires: the routed netlist with the SPEF that the views were written with.

Each session reports, per port group, the worst arc against the clock edge at ``clk``, in ns:
for inputs the setup and the hold time at the pin, for outputs the latest (setup row) and the
earliest (hold row) clock to output.

============  =====  =========  ===========  =========  =========  ===========  =========
Port group    Check  Slow view  Slow routed  Slow diff  Fast view  Fast routed  Fast diff
============  =====  =========  ===========  =========  =========  ===========  =========
bin_inputs    setup     -0.755       -0.619     +0.136     -0.517       -0.436     +0.081
bin_inputs    hold       2.776        2.755     -0.021      1.307        1.290     -0.017
bin_readys    setup      5.287        5.268     -0.019      2.186        2.174     -0.012
bin_readys    hold       4.099        4.005     -0.094      1.826        1.769     -0.057
desc_inputs   setup     -1.227       -1.085     +0.142     -0.730       -0.649     +0.081
desc_inputs   hold       2.751        2.730     -0.021      1.323        1.308     -0.015
desc_ready    setup      4.755        4.732     -0.023      2.097        2.080     -0.017
desc_ready    hold       4.203        4.109     -0.094      1.859        1.801     -0.058
rst_n         setup      0.018        0.128     +0.110      0.083        0.157     +0.074
rst_n         hold       2.543        2.534     -0.009      1.231        1.221     -0.010
rpt_ready     setup     -0.944       -0.771     +0.173     -0.621       -0.517     +0.104
rpt_ready     hold       2.621        2.614     -0.007      1.290        1.281     -0.009
rpt_outputs   setup      5.294        5.276     -0.018      2.267        2.260     -0.007
rpt_outputs   hold       3.717        3.616     -0.101      1.709        1.649     -0.060
scan_in       setup     -1.763       -1.662     +0.101     -0.970       -0.910     +0.060
scan_in       hold       2.808        2.778     -0.030      1.353        1.335     -0.018
scan_out      setup      5.896        5.848     -0.048      2.633        2.603     -0.030
scan_out      hold       4.409        4.335     -0.074      1.966        1.922     -0.044
============  =====  =========  ===========  =========  =========  ===========  =========

What the read-back shows:

- The views' wires give the same figures as the sign-off's SPEF in every group (the views'
  SPEF is the sign-off's extraction with the same scaling). The differences above come from
  the Liberty models themselves. At slow the routed input setup times are up to 0.17 ns longer
  and the earliest clock to output up to 0.10 ns shorter than the views say; at fast up to
  0.10 and 0.06 ns. A chip timed on the views needs that much margin, or the flat netlist and
  SPEF.
- Against the budgets as the SDC counts them (from the register nearest the mean arrival) the
  routed top meets every port group: worst setup +0.150 ns (``rst_n``,
  slow), worst hold +0.062 ns (``scan_in``, fast).
- A session on the views has no registers to take a mean from, so the same SDC counts the
  budgets from the clock edge at ``clk``. The chip's budgets for these ports must be counted
  from its clock at the ``clk`` pin, moved by the block's reference arrival, or derived from the
  arcs directly.
- OpenSTA with the clock ideal takes the views' clock tree path out of their arcs: propagate
  the clock, or read ideal-clock figures as relative to the block's registers. We read one
  corner a session, since with both corners defined and the clock ideal the fast corner took
  the slow view's clock tree path.

What was not checked
--------------------

- DRC and LVS of the merged top: see the README's status for the sign-off run of this layout.
  The partition's passed.
- The LEF and GDS were not read by a chip-level layout tool, and the LEF was not compared with
  the GDS here. No chip-level timing, drop or current density was run.
- The read-back covered ``func`` at slow and fast; ``shift`` and the typical corner were not
  read back. The partition's views were read only as part of the routed top.
- The partition's Liberty views are written on its nominal wires at every corner.
- The views of the levels after the late change (ECO) have not been written.
