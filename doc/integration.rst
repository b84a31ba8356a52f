Chip integration of prach_top
=============================

Notes for integrating the routed top ``prach_top`` into the chip: its pins, clock, reset, scan,
supply, constraints and views, what we read back from the views, and what was not checked. The
block is 2,379.36 um by 2,381.40 um. Ports, formats and reset behaviour are specified in
"Interface and data formats"; units, clocking, modes, floorplan and power grid in
"mignonette-prach specification".

The outline is that of the floorplans of the stage scripts of commits 84b1606 and 245ad27
(2026-12-23), which give the same die; the pins are those of the layout of 84b1606. The other figures are of the layout of commit 8bdce55 (views written on
2026-12-22 at 02:50, sign-off run without the decks started at 02:50, read-back at 03:25),
unless a line names another; they were not measured again on the current layout.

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

We ran ``make -k handoff handoff-eco`` on 2026-12-22 at 04:16 on the layouts above: 12 files
for each of the four levels, 66 MB for each partition, 185 MB for the top and 187 MB for the
top after the late change. Earlier (2026-12-21), a second run had nothing to do, and pointed at
a missing views folder the target stopped with ``No rule to make target``.

Pins
----

From the top's LEF view (2,379.36 x 2,381.40 um, layout of 84b1606): 263 pins, 261 signal pins
and the two supplies. Signal pins are 0.2 um wide, on every fourth track (1.68 um apart), and
the bin pins of antennas 2 and 3 on every third (1.26 um apart).

======  =====  =========  =================================================================
Edge    Pins   Layer      Groups, in order along the edge
======  =====  =========  =================================================================
west    141    Metal3     ``bin1_*`` and ``bin0_*`` (35 each) at y = 2,112.2 to 2,228.1 um,
                          level with the north strip; ``bin3_*`` and ``bin2_*`` at y = 21.4
                          to 108.4 um, level with the south strip. Each antenna: 32 data,
                          ``valid``, ``last`` in, ``ready`` out. ``rst_n`` alone at
                          y = 1,134.4 um, level with the channel between the partition rows
north   49     Metal4     ``desc_*`` (35) at x = 1,030.6 to 1,095.8 um; ``clk`` at
                          x = 1,097.8 um; ``scan_out[3:0]`` at x = 1,011.4 to 1,017.1 um;
                          ``scan_in[7:0]`` at x = 1,101.6 to 1,276.3 um; ``scan_en`` at
                          x = 1,410.7 um
east    67     Metal3     ``rpt_*`` (64 data, ``valid``, ``last`` out, ``ready`` in) at
                          y = 2,112.2 to 2,223.1 um, level with the north strip
south   4      Metal4     ``scan_out[7:4]`` at x = 1,226.4 to 1,241.8 um, where the chains
                          that end in the south-row partitions leave
======  =====  =========  =================================================================

The LEF blocks every layer from Metal1 to TopMetal2 over the whole die, apart from the pins.

Clock
-----

One clock, ``clk``, on the north edge: 8.333 ns in ``func``, 40 ns in ``shift``, with 0.25 ns
setup and 0.05 ns hold uncertainty and 5% derates (specification, "Clocks and clock gating").
Its pin capacitance in the views is 18.9 fF (slow) to 20.8 fF (fast): the pin drives one
drive-16 buffer beside it, which takes the wire to the tree's root buffer in the east shoulder
(on the layout of 10ed455 the pin drove that 1.8 mm wire itself, 256 fF). Insertion delay, in
ns:

=========  ============================  ============================================
Corner     Views, clock tree path        Flat timing, top registers
           (min / max)                   (min / max / mean, derates included)
=========  ============================  ============================================
slow       2.783 / 4.059                 3.585 / 4.295 / 3.927
typical    1.894 / 2.765                 not read as a group
fast       1.359 / 1.989                 1.636 / 2.109 / 1.860
=========  ============================  ============================================

- Views: the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on ``clk`` in
  ``prach_top_<corner>.lib`` (``make views-top``, 02:50), rising edge at the table's first
  transition.
- Flat timing: ``make measure-flat``, its ``func`` sessions at slow and fast (run of 03:11,
  reported in "Measurements beside the sign-off", section "Layout of commit 8bdce55"). The
  partitions' mean register arrivals lie 0.34 ns before to 0.11 ns after the top's at slow,
  0.15 ns before to 0.13 ns after at fast.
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
  the TopMetal2 straps the sign-off measured 0.37% (VDD) and 0.12% (VSS) at the top (run of
  02:50) and 0.11% in the partition, 0.48% together at most. Whether the chip's grid may use
  the remaining 2.52% is for the chip's own budget: the specification does not say.
- Power: 89.1 mW for the top with its four partitions (sign-off ``power``, run of 02:50).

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
compares them, run of 2026-12-22 03:25 on the layout of 8bdce55):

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
bin_inputs    setup      0.295        0.339     +0.044     -0.237       -0.208     +0.029
bin_inputs    hold       3.214        3.254     +0.040      1.581        1.597     +0.016
bin_readys    setup      5.788        5.827     +0.039      2.466        2.489     +0.023
bin_readys    hold       4.473        4.425     -0.048      2.052        2.021     -0.031
desc_inputs   setup     -1.856       -1.780     +0.076     -1.030       -0.983     +0.047
desc_inputs   hold       3.126        3.153     +0.027      1.566        1.584     +0.018
desc_ready    setup      5.206        5.244     +0.038      2.378        2.403     +0.025
desc_ready    hold       4.624        4.581     -0.043      2.123        2.093     -0.030
rst_n         setup     -0.600       -0.527     +0.073     -0.268       -0.203     +0.065
rst_n         hold       3.084        3.142     +0.058      1.519        1.557     +0.038
rpt_ready     setup     -1.223       -1.133     +0.090     -0.666       -0.609     +0.057
rpt_ready     hold       2.953        2.994     +0.041      1.398        1.424     +0.026
rpt_outputs   setup      6.725        6.791     +0.066      2.935        2.966     +0.031
rpt_outputs   hold       4.351        4.295     -0.056      2.048        2.015     -0.033
scan_in       setup     -1.679       -1.603     +0.076     -1.042       -0.993     +0.049
scan_in       hold       3.053        3.094     +0.041      1.556        1.582     +0.026
scan_out      setup      6.126        6.143     +0.017      2.743        2.755     +0.012
scan_out      hold       4.954        4.932     -0.022      2.234        2.219     -0.015
============  =====  =========  ===========  =========  =========  ===========  =========

What the read-back shows:

- The views' wires give the same figures as the sign-off's SPEF in every group (the views'
  SPEF is the sign-off's extraction with the same scaling). The differences above come from
  the Liberty models themselves. At slow the routed input setup times are up to 0.09 ns longer
  (``rpt_ready``), the input hold times up to 0.06 ns longer (``rst_n``) and the earliest clock
  to output up to 0.06 ns shorter (``rpt_outputs``) than the views say; at fast up to 0.07,
  0.04 and 0.03 ns. A chip timed on the views needs that much margin, or the flat netlist and
  SPEF. On the layout of 10ed455 these differences reached 0.17 ns.
- Against the budgets as the SDC counts them (from the register nearest the mean arrival) the
  routed top meets every port group: worst setup +0.251 ns (``rst_n``, slow), worst hold
  +0.094 ns (``bin_inputs``, fast).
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

- DRC and LVS of the merged top, before and after the late change: no verdict (see the README's
  status). The partition's passed, before and after the change.
- The LEF and GDS were not read by a chip-level layout tool, and the LEF was not compared with
  the GDS here. No chip-level timing, drop or current density was run.
- The read-back covered ``func`` at slow and fast; ``shift`` and the typical corner were not
  read back. The partition's views were read only as part of the routed top.
- The views of the levels after the late change (``make eco-ant-views``, ``make eco-top-views``)
  are written as the frozen ones, and were not read back.
