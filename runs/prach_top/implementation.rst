Top prach_top: routed layout
============================

The top runs from its synthesized netlist to GDS through the stages of ``flow/top/``
(``make gds-top``; pictures by ``make picture-top``), on the partition's abstract and layout from
its own flow, with fixed seeds and four threads: floorplan, grid, scan, place, clock tree, global
route, detailed route, ECO on the routed database, and fill with the GDS. The sign-off run is
``signoff run signoff/prach_top.toml --record --out build/signoff/prach_top.full``, after the
partition's run on the same GDS and RTL. ``make signoff`` does all of it from a clean checkout:
both levels to GDS, both sign-off runs (partition first), then the project's own measurements.

Zone entries in the profile memory, the zero fill and the die area (2026-12-23)
-------------------------------------------------------------------------------

The search now keeps its 64 zone entries in its own profile memory instead of a table of
flip-flops (RTL of 4d3564c), and the ingest no longer holds back an older occasion's decision
during a zero fill (6fce24d). The top's own cells at synthesis went from 19,666 to 16,583 and
its north-strip cells after scan from 471,579 to 347,547 um2. With the floorplan's rules as they
were, the die came to 2,409.12 x 2,411.64 um (5,809,915 um2), 1.6% over the outline goal.

The south strip's depth is set by the bin pins of antennas 2 and 3 on its west edge alone; its
rows hold the pair adder and two bin ports at about a sixth of their area. Those pins now stand
on every third Metal3 track (bf5d30c), and the strip is 117.18 um deep instead of 151.20 um:
die 2,379.36 x 2,381.40 um (5,666,189 um2, goal 5,720,800). Global route, with the RTL and
partition each run had:

===========================================  =========  ===========  ===========================
Run                                          Groute     Over         Note
                                             WNS (ns)   capacity
===========================================  =========  ===========  ===========================
pins on every second track (87 um strip)     --         9,271        south strip at the south-
                                                                     row partitions' pins
every third track, RTL of 4d3564c            +0.171     567          east capture column; routed
                                                                     with 0 violations
every third track, RTL of 6fce24d,           +0.105     3,029        west capture column, south
partition pins of 0.72 um                                            strip; route stopped
every third track, partition pins of         +0.029     2,173        routed, 0 violations; the
1.68 um (the layout signed off)                                      layout below
reset gate beside its pin (2b716e5)          +0.245     1,632        ECO stage did not close
===========================================  =========  ===========  ===========================

The partition's own route on the RTL of 6fce24d stopped at 62 to 71 violations in its pin
field: its pins stand over each other on Metal2 and Metal4, one track apart, and each pin of
0.72 um had room for one via to Metal3, so the landings of neighbouring pins stood at one height
and broke the Metal3 spacing. Its sign-off failed routing, antenna and drc. With pins of 1.68 um
(ac46bc1) the same placement routes with no violation, and the partition signs
off (runs/prach_ant/signoff.txt).

The energy gate's send gate drove 107 registers in both strips, and the tree rooted their
subtree in the south strip, 2.2 mm from the gate: on the layout of 6ea5090 its north-strip
registers were clocked 1.0 ns after the top registers' mean. Such a gate now gets a copy for
its registers on the far side of the channel (eaf4f08); at the tree stage on 6ea5090's RTL the
top registers' spread fell from 1.083 to 0.531 ns on the placement's estimate.

The layout signed off here routed with 0 violations in 10 minutes. Its ECO stage left setup at
-0.047 ns as the sign-off's tables read it, on the path from ``rst_n`` to ``u_ant2``'s reset pin:
the gate of ``rst_n`` with the reset stage's registers stands in the north fence, so the path
runs up from the pin to the north strip, east and back, and down the west shoulder to the south
strip, 5.7 mm through 26 repeaters. A placement that takes the cells between ``rst_n`` and the
partitions' reset pins out of the fence to the pin (2b716e5) read +0.245 ns at global route, but
its route stage ended at -0.278 ns in the flow's reading, the ECO stage's rounds at -0.223 ns,
and the ECO stage's rerouting of its stronger drivers left 4 shorts on TopMetal1 at the west
edge of the partition array that its rip-up round did not clear (706 violations after 20
minutes, stopped). That placement was taken back (84b1606), so that the scripts give the layout
that was signed off. The reset path stays open: a copy of the reset gate for the south-row
partitions beside the pin, made in the RTL or in the netlist before placement, is the next step.

lvs of this layout (run of 09:13, 48 minutes) passed 10 of its 11 items and failed
``macro/prach_ant`` with three top wires touching a north-row partition's inner Metal4 within
2 um of its north edge, at (1092.48, 2100.42), (1092.48, 2100.84) and (1235.04, 2100.23). The
partition's longer pins came with an abstract whose Metal2 and Metal4 obstruction stops 2 um
short of the north edge over the partition's whole width (ac46bc1); the top's router may then run
Metal4 in that band, where the partition's own wires reach toward its pins. The obstruction must
leave open only the columns above the pins. That needs the top laid out and checked again, which
the session's time did not allow, so this layout is not signed off (pending row
``prach_top:lvs``). A trial of that abstract (the band obstructed but for the pin shapes: 194
rectangles on Metal2, 168 on Metal4) gave the top +0.552 ns at global route with 5,984 tracks over capacity,
most of them in the west capture column and at the south strip's centre, as in the runs above;
it was not routed, and the scripts stay those of the layout recorded here.

Mended RTL: the sidelobe rule and the partition's output drivers (2026-12-23)
------------------------------------------------------------------------------

The sidelobe rule of the search (``top_zone_table``, 64 entries of 22 bits, and
``top_lobe_sweep``) and the mended ingest changed both levels. The top's own cells at synthesis
went from 14,222 to 19,985 (``u_search`` from 2,522 to 7,884 cells, the zone table alone
85,573 um2), and its north-strip cells after scan to 471,579 um2. At the starting utilization
of 55% the floorplan's rule (the north strip alone holds the north logic) gives a die of
2,492.64 x 2,494.80 um, over the outline goal of 5,720,800 um2 (pending row ``prach_top:goals``).

Four runs to global routing and one to detailed routing, all with the top's RTL of c930d5d:

=============================================  =========  ===========  ===========================
Partition under the top                        Groute     Over         Note
                                               WNS (ns)   capacity
=============================================  =========  ===========  ===========================
RTL before the ingest mend (trial)             -0.041     185          tightest gcell 107%
mended, 889.92 um wide (52% utilization)       --         33,450       global route failed;
                                                                       tree stage WNS -1.505
mended, 889.44 um (52.1%), drive-1 outputs     -0.840     15,599       routed below
mended, 889.44 um, drive-4 outputs kept        +0.358     207          tightest gcell 108%
=============================================  =========  ===========  ===========================

The run with drive-1 outputs was routed: the detailed route stopped at its 50-minute limit with
12 violations on TopMetal1, 56 after the antenna repair's route, and the repair on the routed
wires read setup -2.157 ns (total -159 ns) with 229 pins over their slew or load limit; its ECO
stage was stopped. Its worst path left ``u_ant0/pwr_lo[10]`` at 3.852 ns: the partition's port
buffer, which the partition's repairs had sized down to sg13g2_buf_1, drove 0.302 pF of top
wire, and the top's repair strung buffers through both shoulders below the memories on the way
to ``u_combine``. With the partition's output buffers kept at drive 4 (``flow/ant/place.tcl``,
``set_dont_touch``), the partition signs off as before and the top's global route is back to
the trial's congestion, with setup met.

The layout of 6fe1986 routed with 0 violations (setup +0.167 ns after the route stage's
repair); its sign-off run without the decks passed slack and electrical but stopped at the rtl
check, which read the zone table's unpacked entry arrays as a memory cell. With the entries as
packed arrays (5b1a57d, same function, new register names) the same scripts went wrong again:
global route at -2.250 ns with 22,945 tracks over capacity, the load repair's drive-1 and
drive-2 buffers driving 0.2 to 0.5 pF. The top's repairs now take no buffer or inverter under
drive 4 (c8a033e): global route +0.097 ns, 153 tracks over capacity, detailed route clean.

The ECO stage of these builds also changed. A second cut of long nets after the repair rounds
gave -0.287 ns (a cut buffer on the go_ready path), and leaving nets with little slack out of it
-0.964 ns; without it, -1.049 ns (a drive-1 repair buffer on 0.5 pF). The stage now cuts once,
before the repairs, and gives drive 4 to every drive-1 or drive-2 buffer or inverter over
100 fF (4b6adf2).

The sign-off run without the decks on the layout of c8a033e failed two items: setup -0.061 ns
from ``rst_n`` (its pin at the west end of the north edge) to u_ant2's reset pin by the centre
channel, about 3.4 mm, and port skew 0.547 ns (the bin port ready register of antenna 2 at
3.039 ns against a mean of 3.587 ns). The reset pin moved to the west edge, level with the
channel between the partition rows (6ea5090): global route +0.331 ns with 199 tracks over
capacity, route stage +0.175 ns, ECO stage setup +0.273 ns and hold +0.085 ns.

Partition views, tie cells, clock port and long nets (commit 6eef453)
---------------------------------------------------------------------

Four faults of the layout of 10ed455, each traced to its cause:

- The partition's timing views were written on the layout tool's own extraction at nominal and
  the kit's cell Liberty at every corner. Flat timing read one path from ``u_ant3``'s
  ``det_valid`` into the enable of ``u_gate.u_gate_control`` at -0.016 ns where the top's
  sign-off, through the view, read +0.086 ns. The views are now timed as the sign-off times the
  partition: the sign-off's Liberty of the corner, and OpenROAD's nominal extraction of the
  routed DEF with its capacitance scaled per corner (``flow/ant/abstract.tcl``). The routed
  partition itself is unchanged, byte for byte (DEF and GDS). At the slow corner the new view's
  clock-to-output arcs are 0.15 to 0.19 ns longer (``det_valid`` 2.139 to 2.286 ns, first
  table entry); at the fast corner 0.02 to 0.03 ns longer, with hold constraints up to 0.055 ns
  larger.
- Slew at four BIST inputs of ``u_prof1_mem``: the placer's own repair, while it placed by
  timing, had buffered the two tie cells' nets across the die, and the tie repair left two of
  those buffer trees whole, their loads being memory pins. The tie cells' nets are now held
  under dont_touch while the placer runs, and the place stage stops if any buffer or inverter
  is left behind a tie cell (``flow/top/place.tcl``). On the new layout none is left, and the
  tie repair adds 4,282 tie cells (most of them for the reset pins of registers without a
  reset), where on 10ed455 it added 377 and removed 97 buffers behind tie cells.
- The clock port drove the 1.8 mm wire to the tree's root buffer itself (256 fF). A drive-16
  buffer beside the pin now takes that wire, put in once the tree stands (``flow/top/cts.tcl``).
- One signal net over the 0.4 pF bound once routed (0.459 pF in the ECO stage's extraction,
  1.006 of the current density bound at the sign-off). The ECO stage now splits every signal
  net over the bound with a drive-4 buffer halfway to its farthest load (``flow/top/eco.tcl``).
  Tried on the routed database of 10ed455 (a session of that section alone, 23:25 on
  2026-12-21), it split four nets of 1.6 to 2.6 mm, routed them with 0 router violations in
  4 min 39 s, and left no net over the bound.

The first build of these scripts (commit 6eef453, 23:36 to 00:35 on 2026-12-22, in a build
folder of its own beside the drc run below) met setup and hold at every corner in the ECO
stage's own timing (+0.025 ns at slow, +0.090 ns hold at fast), and its sign-off run without
the decks (00:36, 27 passed) failed only ``electrical``: nine data inputs of ``u_prof1_mem``
at up to 1.45 ns of slew. Current density read 1.403 of the bound on a signal net and 1.337
on a clock net. Three more changes followed, each read from that layout:

- The global-route stage's hold repair had put drive-1 hold buffers on those inputs below the
  memory's capture column, 780 um from the pins; the ECO stage moved only delay cells to
  memory pins. It now moves hold buffers too (19 cells on the next build).
- The ECO stage's search for nets over 0.4 pF read the load limit check, which holds a
  drive-16 driver to its own limit (4.8 pF): a drive-16 repeater drove 2.2 mm (0.661 pF) to
  ``u_ant3``. The search now reads each net's extracted load. Cut on the straight line, the
  buffers of a net that crosses the partition array landed over a partition and were moved up
  to 912 um by the legalizer, and the worst net grew from 0.661 to 0.726 pF (a session of that
  section alone on the ECO database, 01:02); on the L-shaped way around the array, 1 of 7 nets
  stayed over the bound, at 0.464 pF (01:09).
- Cutting the clock net over the bound with two drive-8 buffers clocked the registers behind it
  0.5 ns later at the fast corner: that build's stage timing read setup at -0.115 ns (slow)
  and hold at -0.116 ns (fast), across the partition pins. Clock nets are now left whole.

Trials to global routing on 2026-12-21 (23:27 to 23:35, scratch build folder), with the new
views; setup is the worst slack at the slow corner, hold at the fast corner, in ns, on the
flow's estimates. "Partitions" is each partition's clock pin arrival plus its view's insertion
delay, against the mean arrival at the top's registers, at the slow corner on the global
routes (the specification's target is within 0.3 ns).

=================================================  ==========  ==========  ==========  ================
Trial                                              After tree  Global      Hold        Partitions
                                                   (setup)     route       (global     (ns)
                                                               (setup)     route)
=================================================  ==========  ==========  ==========  ================
netlist of 10ed455, clock port buffer before the   +0.213      +0.093      +0.048      +0.12 to +0.37
tree
same, buffer after the tree                        +0.326      +0.106      +0.052      -0.18 to +0.09
top synthesized on the new views, buffer after     +0.509      +0.463      +0.060      -0.30 to -0.02
the tree (the build of 6eef453)
=================================================  ==========  ==========  ==========  ================

With the buffer put in before the tree, the builder balanced the tree from the pin and left the
partitions late. Put in after it, the buffer keeps the tree's balance. The tree's own geometry
did not change: the root buffer and the first levels stand in the shoulders and strips, since
the partitions cover the die's middle, and a partition's clock path crosses the die up to three
times (about 150 mm of clock wire in all). The registers' mean arrival on the global routes is
3.43 ns at the slow corner on the build of 6eef453 (3.15 ns on 10ed455).

Clock gates and long nets: trials to global routing
---------------------------------------------------

The layout of 68946d8 had two faults that no check failed on. Every clock gate (the kit's
sg13g2_slgcp_1, drive 1) stood by its enable logic, and the tree builder started each gated
subtree at the centre of the gate's registers, so the gate drove that whole way alone: 0.31 pF
on the gate's send gate, whose registers were clocked 1.6 ns after the mean. And one bin data net
of 2 mm along the north strip (0.58 pF on a drive-16 inverter) carried 1.3 times the current
density limit at its driver.

We judged each idea at global routing, on one partition build, with the top's stages of commit
10ed455 otherwise (copies of the tree under /var/cache, runs of 2026-12-21 18:18 to 18:47). Setup is the worst slack at the slow corner and hold at the fast corner, in ns,
on the flow's estimates.

==========================================================  ===========  ===========  =========
Trial                                                       After tree   Global       Hold
                                                            (setup)      route        buffers
                                                                         (setup)      at tree
==========================================================  ===========  ===========  =========
flow of 6d55296 (gates as placed, no load bound)            --           +0.242       584
gates moved to their registers, copies for groups over      -5.760       --           --
800 um, wire length bound of 1,000 um, sign-off's cells
gates moved, copies over 1,200 um, load bound 0.3 pF,       -2.660       --           --
sign-off's cells
buffer after each gate inserted after the tree, 0.3 pF,     -0.831       -1.619       1,280
sign-off's cells
load bound 0.3 pF alone, sign-off's cells                   -0.343       -1.016       --
sign-off's cells alone                                      --           -0.835       --
load bound 0.3 pF alone                                     -0.604       -0.197       --
load bound 0.3 pF, at global route only                     --           -0.300       --
drive-8 buffer beside each gate's output before the tree    +0.444       +0.286       167
same, with the sign-off's cells                             -1.005       --           --
same, load bound 0.3 pF in every stage                      -0.797       --           --
same, load bound 0.4 pF at global route only                +0.444       +0.165       167
same, load bound 0.4 pF in every stage (taken)              +0.111       +0.180       --
==========================================================  ===========  ===========  =========

- Moving the gates to their registers lengthened the enables' paths across the die (a partition
  output through the gate's logic in the north strip to a copy in the south strip, -5.76 ns),
  and the wire length bound strung drive-1 buffers of 0.5 to 1 ns each along those wires.
- A buffer inserted after the tree unbalanced it: the gated registers came early, and hold
  repair added about 1,280 buffers, which cost setup. Inserted before the tree, with the tree built
  around it, the same buffer halved the tree's skew to the gated registers and cut the hold
  buffers from 584 to 167.
- The load bound of 0.3 pF split about 200 nets and cost 1.2 ns at the tree; 0.4 pF covers the
  failing net with room (0.58 pF gave 1.3 of the limit) and cost 0.1 ns.
- "Sign-off's cells" means the stages read the Liberty of the flow's platform folder, which the
  sign-off reads (revision 0.1.3), in place of the kit's (0.1.4). Their delays differ: the same
  placement read about 1.1 ns worse at global routing with them. The stages keep the kit's cells;
  the ECO stage's own timing and the hand-off views read the sign-off's (below).

The layout of commit 10ed455 takes the last row. Its clock tree, at the tree stage on estimated
wires, reaches the four partitions' clock pins within 0.23 ns of each other, and the sum of that
arrival and each partition's own insertion delay from its view (1.204 ns at the slow corner) lies
from 0.05 ns before to 0.18 ns after the mean arrival at the top's registers (2.788 ns).

Verdict
-------

No verdict. The layout of the scripts of commit 8bdce55 passes 28 checks in runs without the
decks (02:50 and 03:05; ``runs/prach_top/signoff.txt``): setup +0.041 ns and hold +0.090 ns,
no electrical fault, IR drop 0.37%. Its flat timing agrees with the sign-off to 2 ps. Its
decks were not run: drc alone, started first in the session on the layout of 10ed455 that
stood in the build folder, was stopped after 4 h 7 min in its own layout build at 42 GB, and
lvs has not been run since. The project's measurements find one clock tree net over the current
density bound (1.324) and ``u_ant2``'s registers 0.340 ns before the top's at the slow corner
(target 0.3 ns); ``runs/measurements.rst``.

The layout of commit 10ed455 (the clock tree and load bound above) was built on
2026-12-21 from 18:38 to 19:40, and its whole sign-off run started at 19:48 with no build or
other sign-off run beside it (``runs/prach_top/signoff.txt``). It was stopped at 22:52 after
3 h 4 min, before the end of the working session: 23 checks had passed, ``electrical`` had
failed on the slew of four tied SRAM inputs, and gate runs, mutants, ir, drc, lvs and the
record checks had not ended. All checks run as threads of one Python process on one core. drc
and lvs built their flattened views of the merged GDS until about 22:20; drc then merged the
partitions' layers at up to 45 GB, the machine's whole memory, and lvs searched the
partitions' edges for pins.

The earlier layout's record follows.

No verdict. The layout of commit 68946d8 was rebuilt from a clean build on a new machine on
2026-12-21 (``make final-ant abstract-ant``, then ``make gds-top picture-top views-top``, 12:18
to 13:09) and came out the same: the committed pictures byte for byte, and every sign-off
figure. After the partition's run had passed again (12:51, on the same partition GDS and RTL),
28 checks of the top passed, none failed, and drc and lvs have not ended in any run
(``runs/prach_top/signoff.txt``):

- A run of every check but drc and lvs, ``signoff run signoff/prach_top.toml --only
  function,logic,timing,project,placement,macros,grid,routing,antenna,power,ir --record -j 6
  --out build/signoff/prach_top.full``, started 13:28, passed 28 checks in 846 s (gate runs
  587 s, mutants 846 s) and wrote the top's rows of ``runs/signoff.csv``.
- drc alone (``--only drc -j 6``, from 13:10) and lvs alone (``--only lvs -j 4``, from 13:12)
  had not ended at 17:20, when they were stopped for the end of the working session. Stack samples every three minutes
  show each of them building the sign-off's flattened view of the merged GDS three times: to
  compare the GDS with the database (13:10 to about 14:00), to find which macros need no check
  inside (to 14:38), and then for the deck's layout (drc) or the extraction's (lvs), to 15:20,
  each with one core busy and about 1 GB held. From 15:20 drc merged the partitions' layers to
  keep the metal near the top's wires; it held 23 GB at 15:59 and 38 to 41 GB from 16:15, with the
  machine's 47 GB full and 13 to 16 GB of swap in use, in the same frame at every sample up to 17:20. lvs was in its
  search of the partitions' edges for pins and stray wires from 15:21 (14 GB at 15:47).
- Why a build is slow: it walks every layer through the partition and SRAM cells that it then
  leaves out. ``scripts/probe/layer_read_time.py`` reads Metal1 that way in 392 s beside the
  other runs (216 s on the earlier machine), and in 1.1 s once the six partition and SRAM
  instances are deleted in memory.
- On the machine before this one the same layout had passed 23 checks in a whole run (07:10,
  stopped at 09:22 after 50 minutes without progress), routing and levels, ir and mutants in
  runs of their own; lvs alone was stopped at 11:27 in its search of the partitions' pins,
  and drc alone was still preparing its layout at 11:47 (35 GB), when that machine was shut
  down.

``signoff/pending`` holds drc and lvs with reasons starting ``tool:``, and what stands in for
each: the partition's DRC and LVS in its SIGNOFF PASS, and the top's routing check (no open,
no short, no rule violation of the router's checker) and equivalence. The kit's DRC deck run
directly on the merged top in deep mode (its ``run_drc.py`` with 8 parts) reached 29 GB in one
part and the machine's whole memory within 15 minutes, and the kernel killed one part; it was
stopped, and no own DRC of the merged top stands.

Figures
-------

Layout of commit 68946d8 (``make gds-top``). Its stages up to the route are those of commit
18c0661, whose layout came out the same in two runs of the flow from the floorplan.

=====================================  ==========================================
Die                                    2,390.88 x 2,392.74 um, aspect 0.999 (width over
                                       height)
North strip, south strip               245.70 um and 151.20 um tall
Shoulders                              276.00 um wide, each with an upright profile
                                       memory and its capture column
Channels between the partitions        39.84 um (x), 37.80 um (y), with no cells
Standard cells after routing           25,512 without fillers, 461,511 um2
Global routes                          3,425 gcell edges over the reduced capacity by
                                       4,083 tracks, none over the real tracks; 0.2% of
                                       the die above 100%, the tightest place 133%
Router violations, antennas            0 after the route stage; 0 and 0 after the ECO
ECO                                    1 hold delay cell moved to its memory pin, load and
                                       slew repair in 5 rounds, 173 buffers and inverters
                                       given the drive-4 cell
Routed timing in the flow              setup +0.158 ns at the slow corner (TNS 0), hold
                                       -0.049 ns at the fast corner on one endpoint
                                       (``g_antenna[1].u_bin_port.bin_data[26]`` into
                                       ``u_ant1``), on the flow's extraction with the
                                       partitions' obstructions read as grounded metal;
                                       the sign-off reads hold +0.014 ns there
Clock arrival at the port registers    2.46 to 2.71 ns (bin ports, descriptor decoder,
                                       report queue; slow corner, flow's extraction, layout
                                       of 18c0661), against 2.17 to 3.28 ns at the
                                       previous sign-off
Time, floorplan to GDS                 about 30 minutes: floorplan to global routes 1,
                                       route stage 14, ECO and fill 14
Static IR drop (sign-off ``ir``)       VDD 0.186% (2.23 mV), VSS 0.138% (1.65 mV), at
                                       clock buffers, against 1.5%; ideal supplies on
                                       the TopMetal2 straps (run of 09:22)
Mutants (sign-off ``mutants``)         28 of 30, 18 of 20 in control logic (run of
                                       09:22)
Current density (``em_check.py``)      supply grid 0.299 of the limit at most; signal
                                       bound 1.302 on one bin data net, fails
                                       (``runs/measurements.rst``)
=====================================  ==========================================

What changed, and why
---------------------

The sign-off of the previous layout (commit c1d9eef) failed on five checks. Each was traced to
its cause before the next run.

- Clock skew at the port registers (0.72 ns against 0.5). The platform's wire file sets every
  via to 2 ohm, a tenth of the 20 ohm that the technology LEF gives Via1 to Via4; the database
  keeps that value, so every estimate and extraction of the flow read the clock tree's vias at
  a tenth of their resistance. The tree was balanced on those estimates; on the routed wires
  the flow then saw the south strip 0.55 ns early, where the sign-off saw 0.72 ns. Every stage
  of the top now sets the LEF's cut resistances again (``flow/top/corners.tcl``, read from the
  LEF by query), and the tree built on those estimates stays within 0.24 ns on the routed
  wires. The router's repair of the clock tree on the global and the detailed routes changed
  nothing: the tree counts the partitions' clock pins, which it reaches earlier on purpose, as
  skew.
- Slew on the constant inputs of the profile memories (50 pins). Synthesis leaves one tie
  cell for each value, whose net reaches all fourteen memories' fixed inputs; repair then
  buffered that net across the die before the tie cells were split. The tie cells are now
  split first, before any repair (``flow/top/place.tcl``).
- Setup and hold at the sign-off. The flow now aims its timing at a sign-off by tables on
  extracted wires (``aim_at_signoff`` in ``flow/top/corners.tcl``), keeps 0.05 ns of hold in
  every repair, and repairs the routed wires with 0.15 ns of setup and a sixth of each slew and
  load limit in hand (``flow/top/route.tcl``).
- The gate runs. The partitions' checks were held off only by the partition's own reset stage,
  which a random start leaves out of reset; the RTL now takes the partitions into reset at the
  first edge that samples ``rst_n`` low, and holds their checks off while their ``rst_n`` is
  low (post-freeze change, see the README).
- The equivalence of the partitions' scan inputs, which the stitching rewires: ``[[inserted]]``
  now holds ``u_ant*/scan_in*`` at 0, since nothing reads them in functional mode.

Two changes came from the first run with these fixes:

- The route stage left 10 shorts on TopMetal1 at the edges of the centre channel, beside the
  partitions' pins, where repeaters in the channel took via stacks down from TopMetal1; three
  more rounds of the router and two rounds of routing the named nets again left 4. With hard
  blockages over both channels (``flow/top/floorplan.tcl``), the wires between the strips come
  down only in the strips, and the route closed with 0 violations.
- An ECO stage on the routed database (``flow/top/eco.tcl``, ``make eco-top``): a hold delay
  cell that drives a memory input 400 um from the pin is moved to the pin (one memory input
  over its slew limit at the sign-off); slew and load are repaired to a tenth and a quarter
  under each limit on exact extraction, with 0.05 ns of setup and hold in hand; router
  violations, if any are left, are mended last.

The sign-off of that layout (commit 18c0661; run stopped after its antenna check, then the
quick checks below) still found 5 antenna nets, 4 outputs over their load limit (worst 324 fF
against 300) and -0.092 ns of setup on 2 endpoints, all on wires that cross a north-row
partition on TopMetal1, where no repeater can stand. The ECO stage of commit 68946d8 therefore
also repairs antennas whether or not the router left violations, and gives the drive-4 cell to
every buffer or inverter of drive 1 or 2 whose output carries over 85% of its load limit (with
the partitions' obstructions read as grounded metal, which reads the longest of these wires
above the sign-off), or over 100 fF on a path with under 0.1 ns of setup slack. A sign-off run
of the antenna, electrical, slack, clock and routing checks on its layout passed all five:
setup +0.114 ns, hold +0.014 ns.

Tried and not kept
------------------

Each judged by a sign-off run of the slack, electrical, clock and routing checks on its layout
(2 to 4 minutes; with antennas 9 minutes), in scratch folders:

- Repeaters allowed in the channels, with the ECO stage's router rounds: 4 shorts left, setup
  -0.113 ns on the offer of partition 2, four outputs over their load limit.
- A flow-only slew target of 0.75 ns on every net in the ECO: 761 nets to repair, most rounds
  undone for routing, and the load misses were not reached.
- The partitions' obstructions read as grounded metal in the ECO's extraction
  (the sign-off timing view with a block cover of 0.99): the load misses were mended, but the
  hold repair on that reading put delay cells on a path from partition 2 to the gate that the
  exact reading found 0.28 ns over its setup limit (sign-off -0.436 ns).

What is open
------------

- The top's verdict: drc and lvs have no result (above). The top's signal current bound is
  over the limit on one bin data net (``runs/measurements.rst``).
- The ECO stage's flow reading of hold (-0.049 ns on one path into ``u_ant1``) is more
  pessimistic than the sign-off's (+0.014 ns there), since it keeps the partitions'
  obstructions as grounded metal, which takes load off early wires.
- The registers behind the gate's send clock gate are clocked 1.6 ns after the mean of the
  top's registers (``runs/measurements.rst``); hold buffers on the paths into that branch cost
  setup on the path from ``u_ant2/go_ready``, which a trial of the ECO stage broke.
- The router's repair of the clock tree in the global-route and route stages changes nothing
  on this tree; it stays in the scripts, and the balance comes from the via resistances.
