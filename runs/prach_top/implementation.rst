Top prach_top: routed layout
============================

The top runs from its synthesized netlist to GDS through the stages of ``flow/top/``
(``make gds-top``; pictures by ``make picture-top``), on the partition's abstract and layout from
its own flow, with fixed seeds and four threads. The sign-off run is
``signoff run signoff/prach_top.toml --record --out build/signoff/prach_top.full``, after the
partition's run on the same GDS and RTL. ``make signoff`` does all of it from a clean checkout:
both levels to GDS, both sign-off runs (partition first), then the project's own measurements.

Verdict
-------

The top's sign-off run (``signoff run signoff/prach_top.toml --record --out
build/signoff/prach_top.full``, started at 17:22 after the partition's run had passed again on
the same GDS and RTL, 7.5 minutes) had not ended when this record was written (18:37): routing,
ir, lvs, drc, rtl, mutants and levels were still running, DRC not yet started. Of the 24 checks
that had ended, 17 passed, 5 failed and 2 had nothing to judge (frozen, rebuilt); each failing
item stands in ``signoff/pending`` with its figure and reason, so the verdict can be no better
than ``SIGNOFF OPEN``.
``runs/prach_top/signoff.txt`` holds the lines as printed.

Failed:

- electrical: 50 pins over their slew limit at the slow corner (worst u_prof1_mem A_BM[37],
  1.712 ns against 0.595), all of them constant inputs of the profile memories (A_BM tied
  high, A_BIST_BM and A_BIST_DIN tied low in the wrapper), driven over up to 1.4 mm by
  repeaters of the constant that stand in the free rows of the shoulders. The place stage
  runs repair_design before repair_tie_fanout, which is the likely way the constant nets were
  buffered as large nets; the flow's timer gives constant nets no slew, so no later repair saw
  them. Two outputs are 0.5% and 4.6% over their load limit.
- slack: setup -0.572 ns at the slow corner on three bits of the occasion offer to u_ant3;
  hold -0.019 ns at the fast corner on six endpoints. The flow timed the same paths at
  +0.124 ns and +0.036 ns: it reads wires at nominal capacitance, while the sign-off takes
  1.12 times it at the slow corner and 0.88 times it at the fast one.
- clocks: port skew 0.720 ns against 0.5 at the slow corner: the bin port registers of
  antenna 2, at the far end of the south strip, are clocked 0.72 ns before the mean of the
  port registers. The tree is balanced on the placement's estimates and not again on the
  routed clock wires.
- gatesim: every test on the synthesized and on the final netlist stops at [4000] on the
  partition's own assertion ant_ingest.sv:806 (an occasion accepted while one is held) in
  u_ant0. The RTL bench passes in the same run and the partition's gate-level runs pass in its
  own; since the synthesized netlist fails the same way, the layout is not the cause. Not
  found; it is for the owners of the top's RTL and synthesis.
- equiv: 8 of 916 partition inputs differ from the synthesized netlist, the scan_in[0] and
  scan_in[1] of each partition, which the scan stitching joins to the top's chains after
  synthesis; ``[[inserted]]`` in ``signoff/prach_top.toml`` names only the top's own scan
  ports.

Passed: lock, design, size, structure, bench, placement, crossings, grid, antenna, parasitics,
corners, macros, coverage, exceptions, constrained, sdc, power.

Figures
-------

=====================================  ==========================================
Die                                    2,390.88 x 2,392.74 um, aspect 0.999 (width over
                                       height)
North strip, south strip               245.70 um and 151.20 um tall
Shoulders                              276.00 um wide, each with an upright profile
                                       memory and its capture column
Channels between the partitions        39.84 um (x), 37.80 um (y)
Standard cells after routing           25,823 without fillers, 472,891 um2
Antenna cells at the partition pins    714, before global routing
Global routes                          2,119 gcell edges over the reduced capacity by
                                       2,547 tracks, none over the real tracks; 0.2% of
                                       the die above 100%, the tightest place 122%
Router violations, antennas            0, 0 (the router's own check and check_antennas)
Routed timing in the flow              setup +0.124 ns at the slow corner (TNS 0), hold
                                       +0.036 ns at the fast corner (TNS 0), on the flow's
                                       extraction at nominal capacitance
Pins over limits in the flow           0 (the sign-off finds 52, see above)
Time, floorplan to GDS                 23 minutes (detailed route 20 minutes, repair on
                                       extracted wires 2.5 minutes)
=====================================  ==========================================

Worst paths
-----------

From the sign-off's timing on its own extraction, which takes 1.12 times the nominal wire
capacitance at the slow corner and 0.88 times it at the fast one; the flow's own figures, on
nominal capacitance, follow in brackets.

Setup (func, slow): ``u_table.g_announce[3].offer_tag[1]`` to ``u_ant3/occ_tag[1]``,
-0.572 ns (+0.124 ns in the flow): the occasion offer of partition 3 leaves the table in the
north strip and crosses both rows of partitions on TopMetal1, about 2 mm, to the pins of u_ant3
on its south edge, through a chain of eight buf_1 repeaters, the last of which drives 268 fF.
The next ones are the offer's ``offer_floor`` bits into the same partition. 3 of 8,336
endpoints miss, by 1.169 ns in all.

Hold (func and shift, fast): ``u_ant1/det_mismatch`` to ``u_gate.entry1[11]``, -0.019 ns
(+0.036 ns in the flow); 6 endpoints miss, by 0.084 ns in all. In the flow the worst hold path
is ``bin0_data[23]`` to ``g_antenna[0].u_bin_port.entry1[23]`` (+0.036 ns).

What changed, and why
---------------------

The routed top of the last commit left 92 router violations, 228 antenna nets and 19 pins over
their slew limits. Read by place and layer, they came from three causes.

- The shoulders beside the north-row partitions were crowded north to south. The router's
  shorts lay on Metal5 and TopMetal1 at the edges of the north-row partitions and at the
  bottom corners of the memories, and the global routes' overflow was almost all vertical in
  those shoulders (7,305 tracks in the east one, 5,160 in the west one, of 13,846 over the
  die). The north fence took in the shoulders below the memories, where search, table and
  reset logic then stood, and every wire from there to the north strip climbed the capture
  column beside the memory, which the memory's own buses already fill. The pin fields of the
  partitions were not crowded (1 to 3 tracks over the reduced capacity, on a few gcells).
- The memories' TopMetal1 straps stood every 15.12 um, twelve or thirteen a memory, and with
  their stacked vias took most of the shoulder's second north-south layer and of Metal5 over
  the memories; the router named the wires over u_prof1_mem as the most crowded.
- The detailed route was stopped by its 40-minute limit at 94 violations, after it had moved
  between 76 and 108 for its last ten minutes, and the router's own cure of antenna violations,
  which comes at the end of a route, was never reached.

The memory input slews (u_prof1_mem A_ADDR up to 1.44 ns) were on wires that run the length of
the capture column; in the trial runs of this change the same misses came from hold buffers in
front of the memory inputs that stand in the free rows below the memory, up to 800 um from the
pins. Global routing had no slew repair, and the repairs after routing did not reach them.

========================================  ====================  ====================
Item                                      Before (fcbbcba)      After
========================================  ====================  ====================
Die                                       2,345.76 x 2,347.38   2,390.88 x 2,392.74
North strip                               200.34 um             245.70 um
Shoulders                                 253.44 um             276.00 um
Memory TopMetal1 straps                   every 15.12 um        every 37.8 um
Global routes: edges over reduced cap.    5,368 (14,549 tr.)    2,119 (2,547 tr.)
Global routes: die above 100%, tightest   2.3%, 137%            0.2%, 122%
Setup at global routes, after repair      -0.790 ns             +0.793 ns
Detailed route                            stopped at 40 min,    closed in 20 min
                                          94 violations
Router violations at the end              92                    0
check_antennas (nets, pins)               228, 238              0, 0
Routed setup WNS (TNS), slow, flow        -0.246 (-0.584) ns    +0.124 (0) ns
Routed hold WNS, fast, flow               +0.033 ns             +0.036 ns
Pins over slew limits, flow               19 (worst 1.44 ns)    0
Setup, hold and slew at sign-off          not run               -0.572 ns, -0.019 ns,
                                                                50 constant pins
========================================  ====================  ====================

The RTL also changed between the two runs (the pair stream captured on the north side, peak
updates off the clock gate enables, a decision register copy for each partition, and those of
partitions 2 and 3 in the south strip), which took the two failing setup paths of the old run
away; the layout changes below took the routing, the antennas and the slews.

Changes in ``flow/top/``:

- ``floorplan.tcl``: the north strip alone holds the north logic at 55%, without counting the
  shoulders' rows, so it deepens from 200 to 246 um, and the shoulders widen with it to keep the
  die square (aspect 0.999).
- ``place.tcl``: the north fence is the north strip alone; the shoulders hold only the memories,
  their capture columns and the free rows for port and repair buffers.
- ``grid.tcl``: five TopMetal1 straps a memory (pitch 37.8 um, half the strip grid's), in place
  of thirteen.
- ``groute.tcl``: on the global routes, slew and load are repaired with 30% and 20% of each
  limit in hand before the timing repair, since detailed routing lengthens the long wires.
- ``route.tcl``: a route limit of 50 minutes, with 10 minutes of it left after the router's
  antenna cure; what that cure leaves gets diodes and is routed again (not needed in this run:
  the route closed in 20 minutes and its cure left no violation). Only a comment of this file
  changed after the run, so the next ``make gds-top`` routes again, to the same result.
- ``top.mk``: the routed picture leaves out fillers and supply straps.

Tried and not kept
------------------

Each judged at global route, 50 seconds a try from the floorplan, in scratch folders:

- Cells over a memory joining its capture fence, and the capture fences removed after the
  capture registers are fixed: the hold buffers still went below the memories (the repair puts
  them in the nearest free row itself), and without fences the legalizer moved cells up to
  935 um (setup -0.70 ns, hold -0.69 ns at global routes).
- Moving the buffer chains in front of the memory inputs back to the pins: 1,076 buffers moved,
  and their inputs then broke the slew limits (3.7 ns). The slew repair on the global routes
  removed the misses that the flow's timer sees without moving them.
- Hard placement blockages over both channels: the crossing wires then run over the
  partitions on TopMetal1 without repeaters in the channels. It routed to 0 violations in 6
  minutes of detailed routing (20 in the kept run), setup +0.19 and hold +0.045 ns, but left
  2 antenna nets and 3 pins over their limits; worth taking up for the next change.

Not changed:

- The partition's pins: they sit in 54 um of its north edge beside the centre channel, and
  spreading them over more of the half-edge was proposed. The global routes show no crowding
  there that decides the route (before and after, the pin fields have a few gcells at 1 to 3
  tracks over the reduced capacity, against thousands in the shoulders before), and spreading
  would put most of the pins above the partition's ingest memory, whose wires to the logic
  column would then share the partition's 20 um band between its edge and that memory.
  ``flow/ant/floorplan.tcl`` is unchanged, and the partition's flow was not rerun; its
  sign-off was run again on the current tree, for the top's levels check, and passed.

What was not run
----------------

- The end of the top's sign-off run (routing, ir, lvs, drc, rtl, mutants, levels); it was
  left running, and writes its verdict to ``build/signoff/prach_top.full/report.json``.
- A second layout run with the fixes that the failures point to: repair_tie_fanout before
  repair_design in the place stage (tie cells at the memory pins, no repeaters of constants);
  the sign-off's capacitance scale at each corner in the flow's estimates and extraction, or
  set_signoff_aim, so that repair aims at the sign-off's slack; a stronger repeater chain for
  the offers to the south-row partitions; repair_clock_tree on the routed clock wires; the
  partitions' scan inputs under ``[[inserted]]``.
- ``make signoff`` was started from a clean copy of the working tree at 17:25: both levels
  reached GDS in 22 minutes (the partition under a minute of that), the partition's sign-off
  took 7.5 minutes, and the top's sign-off and the measurements had not ended at 18:37; the
  top's sign-off alone runs over an hour. The clean copy gave the same layout (setup +0.124 ns,
  hold +0.036 ns in the flow), so the flow repeats itself.
- measure-flat, measure-scan, measure-em, measure-em-top and power-final: they need the top's
  sign-off folder and were not run on this layout.
