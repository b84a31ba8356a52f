mignonette-prach specification
==============================

mignonette-prach detects NR-U random-access preambles on four receive antennas. Each
antenna's frequency bins are correlated with the Zadoff-Chu root of the occasion,
transformed back to the delay domain by a 1,024-point IDFT, and the four power
profiles are added. The block then measures the noise floor in the unassigned
cyclic-shift region, finds the peak of each of the 64 preamble zones, and reports
every preamble above the threshold with its timing advance. It runs at 120 MHz on
IHP SG13G2, as four hardened antenna partitions (``prach_ant``) and a top
(``prach_top``) with 14 SRAMs in all.

Ports, packet formats, report words and the exact arithmetic are in the document
"Interface and data formats". This document covers the units, their pipeline and
cycle budgets, clocking, reset, modes, scan, the floorplan and the power grid.

Normal operation
----------------

The L1 controller sends an occasion descriptor (tag, LBT outcome, root, Ncs) on the
descriptor port. The top decodes it, computes the inverse root and stores a record
in the occasion table. Each partition is told of the occasion, takes the antenna's
burst of 571 bins with the same tag, stores it in its ingest buffer and reports the
burst energy. Once every enabled antenna has answered, the energy gate sends one
decision to all four partitions: run or skip. A run loads the product of bins and
reference into the transform banks, runs ten butterfly passes, and streams the
powers of pass 10 to the top, where they are added, searched and reported.

Each partition finishes an occasion every 5,846 cycles at most, against the 6,400
cycles (nine occasions per 0.5 ms slot) that the requirements ask for. The latency
from the last bin of an occasion to its summary word is 6,597 cycles by budget,
against 7,200.

Antenna partition ``prach_ant``
-------------------------------

Planned at about 17,000 cells, one outline, four instances ``u_ant0`` to ``u_ant3``.

=================  ============================================================
Unit               Function
=================  ============================================================
``ant_ingest``     partition ports ``bin_*``, ``occ_*``, ``det_*``, ``go_*``;
                   tag alignment, ingest buffer control and its port schedule,
                   the pending decision, the load stream
``ant_energy``     burst energy from the top eight bits of I and Q, hit against
                   the occasion's floor
``ant_zc``         reference sequence by a quadratic phase recursion modulo 571
                   and a 286-entry sine and cosine table
``ant_bfly``       one complex multiplier (four 16 x 16 multipliers) used for the
                   load product, the twiddle rotation and the pass-10 squares;
                   input shift for block scaling
``ant_fft_seq``    load, passes 1 to 9 and pass 10; bank addressing, pass
                   boundaries, shift selection
``ant_pwr``        pass-10 readout on ``pwr_*``
=================  ============================================================

Memories: ``u_ingest_mem`` (RM_IHPSG13_1P_512x64_c2_bm_bist, wrapper
``mem_sp512x64``), ``u_bank0_mem`` and ``u_bank1_mem`` (RM_IHPSG13_2P_512x32_c2_bm_bist,
wrapper ``mem_tp512x32``). The wrappers tie the delay inputs to 1, tie off the BIST
inputs and hold the memory enables low while ``scan_en`` is high.

Transform
~~~~~~~~~

The transform is a 1,024-point in-place radix-2 IDFT by decimation in frequency, one
butterfly a cycle, 512 a pass. Point i lies in bank ``parity(i)`` at address ``i[9:1]``,
so the two operands of every butterfly are in different banks. Each bank reads on port
A and writes on port B in every cycle of a pass. The load writes the 571 products in
order, one a cycle; pass 1 reads points 571 to 1023 as zero, so stale data from the
previous occasion never enters. Pass 10 is not written back: its two outputs per cycle
go to ``pwr_*`` as powers.

A pass starts its reads only after the previous pass's last write, so a bank never
reads and writes one address in the same cycle. The RTL asserts this, and also that no
butterfly output overflows 16 bits.

Block scaling tracks the largest component magnitude written by each step and shifts
the next pass's inputs by 0, 1 or 2 bits. The thresholds (11,584 and 23,169) are the
largest magnitudes for which the worst-case growth of a butterfly, 2 x sqrt(2) on the
twiddled output, stays within 32,767. The exponent of a run is the sum of its ten
shifts.

Top ``prach_top``
-----------------

Planned at about 13,000 cells of its own logic.

==================  ============================================================
Unit                Function
==================  ============================================================
``top_bin_port``    one per antenna; port registers, skid buffer, header check
``top_desc_dec``    packet checks, configuration registers, inverse root, record
                    writes
``top_occ_table``   ``OCC_RECORDS`` records, each behind its own clock gate;
                    tail, announcement, gate and head positions; ``occ_*``
``top_gate``        ``det_*`` receivers, timeouts, run or skip, profile memory
                    reservation, ``go_*``
``top_pair_add``    south strip: adds antennas 2 and 3 with aligned exponents
``top_combine``     north strip: adds antennas 0, 1 and the pair sum, checks the
                    indices, writes the profile memory; the memory ports, which
                    it shares with the search's reads and zone entry writes
``top_noise``       noise floor over the unassigned region, threshold
``top_search``      lower-half and upper-half zone trackers that judge each zone
                    against its neighbours as soon as their peaks are known, merge
                    of the zone at index 512, threshold compare; the zone entries
                    written into the profile memory, the sidelobe sweeps' reads
                    of them and their control, the detection output
``top_lobe_sweep``  sidelobe test of one zone a cycle against the zones swept
                    before it, four lines of the attenuation g(d)
``top_report``      report queue, summary words, drop count
==================  ============================================================

Memories: ``u_prof0_mem`` and ``u_prof1_mem`` (RM_IHPSG13_1P_512x64_c2_bm_bist), used
in turn, each with a register holding its occasion's tag. Each holds the profile of its
occasion and, in words 0 to 127 once the search has read them, the 64 zone entries of its
search.

The size parameter ``OCC_RECORDS`` (8 to 24 accepted) sets the number of table
records. It changes how far descriptors can run ahead of their bursts; throughput is
the same at every value. The released value is 8, which brings the top's own logic
nearest its planned size (see the README for the counts at 8 and 16).

The search judges each zone against its neighbours while it reads the profile. A zone
is judged once both neighbour peaks are known; inside each half of the profile that is
the next zone, and only zone 0, the zone split at index 512 and the zones beside it wait
for the other half. Each zone's entry goes into the profile memory as its tracker closes
it, and each zone that passes the threshold and its neighbours is marked a candidate.

A zone's entry is its peak, the peak's index and timing advance, and the level lg of the
peak: 54 bits of a 64-bit word. The memory is single-port, so an entry write takes the
place of one read, and the read address stands still for that cycle: 62 times a search for
Ncs 1 to 4, 61 for Ncs 5 to 8 (the zones that close during the read). A lower-half close is
written in its own cycle, from the lower tracker. An upper-half close waits in the upper
judge's register, which keeps it until the next upper close, and is written in the next
cycle without a lower write. Lower-half zones exist only for Ncs 5 to 8, where each tracker
closes at most one zone in eight words, so a waiting entry is always written before the
next one of its tracker; the RTL asserts it.

An entry goes only into a word that the read has passed, so no profile word is lost. The
trackers close their zones in an order that Ncs fixes. The lower tracker keeps zone 0 for
the end and then closes the zones after the unassigned region, 63, 62 and down; the upper
tracker closes the zones from its start zone U (the zone of delay 286, or 63 where delay 286
lies in the unassigned region) down to zone 1, and zone 0 last. Zone v's entry has word
2 (63 - v) for v above U and 2 (U - v) + 1 for the others, so the sweeps compute each zone's
word from its number, and the 64 entries fill words 0 to 127, each once. The zone split at
index 512 (zone U for Ncs 6, 7 and 8) is written once, by the lower tracker after its
merge. A zone closes when its tracker takes the first word after the zone, whose read was
issued before, and the write comes in that cycle or later; so a write is behind the read
when its entry's word is at most the index of that first word. For each Ncs code the
smallest such margin over the zones that close during the read is:

=====  ========  ======================  =============================================
Ncs    U         writes during the read  least margin, in words
                 (lower, upper)
=====  ========  ======================  =============================================
1      63        0, 62                   387 (zone 2: word 123, closed at word 510)
2      63        0, 62                   288 (zone 63: word 1, closed at word 289)
3      63        0, 62                   177 (zone 63: word 1, closed at word 178)
4      63        0, 62                   66 (zone 63: word 1, closed at word 67)
5      57        5, 56                   8 (zone 57: word 1, closed at word 9)
6      48        15, 46                  14 (zone 47: word 3, closed at word 17)
7      41        22, 39                  19 (zone 40: word 3, closed at word 22)
8      36        27, 34                  21 (zone 35: word 3, closed at word 24)
=====  ========  ======================  =============================================

The lower tracker's least margin is 134 words (Ncs 8). Zones 1 and 0 and the split zone (for
Ncs 5 the lower half's last zone, 58) are written at the end steps, after the last read. The
RTL asserts that a write during the read goes below the read address and that no write comes
after the end steps.

The sidelobe rule compares every zone with every other one, which a pass over the zones
in index order does with a running maximum for each line of g(d): for the lines
``a + b d``, zone w explains zone v to its left when
``16 lg_v + a + b i_v <= 16 lg_w + b i_w``, and across the end of the profile when
``16 lg_v + a + 1024 b + b (1023 - i_v) <= 16 lg_w + b (1023 - i_w)``, so the maxima of
``16 lg + b i`` and ``16 lg + b (1023 - i)`` over the zones swept so far decide each zone
in turn. A sweep to the right (zones 1 to 63, then 0) clears the candidates that zones of
higher index explain, and a sweep to the left (zone 0, then 63 down to 1) tests the rest
against zones of lower index and reports them; the slopes b are 64, 16, 4 and 1, so the
products are shifts. The sweeps read the entries, one a cycle, through the capture register
at the memory, which holds the zone under test: 128 reads for 64 zones, where a test of every
pair would take 4,032. A reported zone's detection word takes the peak and timing advance of
its entry. The search starts reading only when its occasion is next in the report order, so
detections never wait in a store.

Cycle budgets
-------------

Cycles of ``clk`` for one occasion with nothing ahead and ``rpt_ready`` high.

==============================================  ==========  ===============
Step                                            Latency     Partition busy
==============================================  ==========  ===============
last bin to ``det_*``                           8
gate decision (all antennas in)                 8
load with the reference product                 590         590
passes 1 to 9, 512 + 12 each                    4,716       4,716
pass 10 with readout and combining              540         540
noise floor and threshold                       16
search start, 512 reads, 62 entry writes        577
end steps, two sidelobe sweeps, up to 65 words  142
**total**                                       **6,597**   **5,846**
==============================================  ==========  ===============

The limits are 7,200 and 6,400. Each cycle of pipeline between a pass's last read and
its last write beyond 12 costs ten cycles of latency, so the pass overhead is the
number to watch. With one antenna missing, the missing-antenna timeout (at most 600
cycles) adds to the latency: 6,597 + 600 = 7,197.

The two rows of the search are its cycles at their most, which its RTL fixes: 3 to start,
512 reads and 62 entry writes; then 6 for the read pipeline and the end steps, 1 to load the
first entry's word, 128 entry reads and 7 to the transfer of the summary word. With
``rpt_ready`` high, 64 detection words leave during the sweep to the left without a wait.

The bench measures both figures in its ``throughput`` and ``latency`` runs: 7,097 cycles of
latency (the part of ``latency`` in which every zone is reported, 64 detection words with
Ncs 4 and one antenna missing, which waits for the missing-antenna timeout; its third
occasion, also with the timeout, takes 7,096) and 5,745 cycles between summary words.

Flow control and the review cases
---------------------------------

Back-pressure runs from the report port to the bin ports without losing an occasion:
a full report queue stops the search, a held profile memory stops the gate, a pending
decision stops the partition's next load, and a full ingest buffer lowers
``binA_ready``. Several rules keep the partitions in step and keep the gate from
hanging:

- The top announces one occasion at a time to each partition and keeps every later
  one in its table, so no partition needs a queue of its own, whatever
  ``OCC_RECORDS`` is.
- ``det_*`` has a ready, and the gate holds up to two results of each partition for
  occasions that it has not reached. A partition keeps the words of an occasion that it
  has answered, under that occasion's tag, until the decision for it arrives. Meanwhile it
  closes the next occasions (LBT not clear, or missing) and takes the next burst as far as
  the ingest buffer has room. Once the gate holds two of its results, the next one waits
  in the partition, whose occasion stays open.
- A short burst is answered at its last bin, and its zero fill is written before its
  decision can load it and before the next header is taken. The partition holds
  ``go_ready`` low for that only while no older occasion that it has closed waits for its
  decision. The gate decides the occasions in order, so until then the next decision is an
  older one's, which must not wait for the fill and may free the space that the fill waits
  for. The gate sends no decision in a cycle at whose end a partition may lower
  ``go_ready`` in this way.
- A decision closes its occasion in every partition. A burst that is still arriving
  is cut off and its words are freed, so a late burst cannot hold buffer space.
- The timeout and the occasion wait stand still while a partition takes a decision and
  loads, which each partition shows on ``go_busy``, so time spent stalled for buffer space
  never marks a healthy antenna missing. A zero fill stops neither, also one that runs on
  after a decision.
- The occasion wait closes an occasion that no enabled antenna delivers.
- The search drops a zone's peak that a stronger peak in a neighbour zone explains
  (the second sample of a peak near a zone edge), and every zone's peak that a stronger
  peak's sidelobe envelope explains, at any distance ("Search and reports" in the document
  "Interface and data formats").

Reset
-----

``rst_n`` is synchronous to ``clk``. It is registered twice at the top and once more in
each partition, and must be held low for at least 16 cycles. A partition's stage takes
``rst_n`` low at once (through an AND with the top's two stages), so that the partitions'
checks, which are held off while that input or the stage is low, judge no state from
before reset at any level, also in a gate-level run that starts from random state. From
the first edge at which it is sampled low, every ready output and ``rpt_valid`` are low,
and a transfer at that edge is discarded. The top's logic leaves reset one edge after the
partitions' input stage does, and every ready rises at the earliest after the third
edge at which ``rst_n`` is sampled high, so the first transfer is accepted at the
fourth. The document "Interface and data formats" gives the edges.

A reset empties the table, the partitions and the report queue and restores the
configuration registers. After it, every input port expects the start of a packet or
burst; a first word that fails the header check is dropped through its ``last`` word
and counted.

Clocks and clock gating
-----------------------

``clk`` is the only clock: 8.333 ns in ``func`` and 40 ns in ``shift``, with 0.25 ns setup
and 0.05 ns hold uncertainty and 5% OCV derates.

Every register sits behind exactly one clock gate (``clk_gate``, cell sg13g2_slgcp_1
with its test enable on ``scan_en``). The gate's enable is ORed with the local reset so
that gated registers are reset. The few registers that change in every cycle have a
gate whose enable is tied high, kept by dont_touch, so the insertion delay of a level
is one figure whatever the gating does.

Each level's tree is built with a skew bound of 0.15 ns. The kit's clock gate has drive 1,
and a gated subtree starts at the centre of the gate's registers, so every gate drives a
drive-8 buffer placed beside it, from which its subtree is built. At the top, a gate whose
registers stand on both sides of the channel between the partition rows (the energy gate's send gate,
whose decision registers serve both rows) first gets a copy for the registers on the far side,
placed at their centre, so that no gated subtree crosses the die. At the top, each
partition's clock pin counts as a sink whose own insertion delay is the one in the
partition's timing view (1.252 ns at the slow corner, 0.537 ns at the fast one, with the views
timed as the sign-off times the partition), so that the partitions' registers are balanced
against the top's. The clock pin drives one drive-16 buffer beside it, which takes the wire to
the tree's root, so that the chip's clock driver sees one cell's input.

The partitions' clock pins face the strips at the middle of the die, the north row's on the
north strip and the south row's on the south strip. The tree gives each pin a leaf buffer of
its own; that buffer stands in the strip in front of the pin, two rows out, so that the long
wire to it is part of the tree's trunk along the strips and shoulders, never a leaf net across
the die, and no clock net crosses the channels between the partitions twice. Once the tree
stands, a partition whose clock (its view's insertion delay added) comes more than 0.05 ns
before the top registers' mean at the slow corner gets trim buffers (drive 4) in series at its
pin, one at a time and measured after each, at most four: on the routed layout of 8bdce55 the
partitions came 0.08 to 0.13 ns earlier against the top's registers than on the placement's
estimate at the tree.

We hold the tree to two skew targets at every corner, measured by the flat timing of both
levels (mean, earliest and latest arrival of each group of registers):

- The top's registers arrive within 1.0 ns of each other, the width of the sign-off's band
  for registers on port paths (500 ps each side of the mean, in a design with macros).
- Each partition's mean register arrival lies within 0.3 ns of the top's mean. That is a
  tenth of the 3.0 ns that the partition budget leaves outside each partition pin, which a
  difference of the two means takes from the paths between the levels.

Idle is the rated rate with every occasion gated off. The requirement is
standard-cell power in idle at most 15% of full load. We budget it per unit, as a
share of the full-load power of the whole block:

==================================  ===============  =====================================
Group                               Idle budget      Active in idle
==================================  ===============  =====================================
clock roots and always-on gates     8.5%             always
bin ports and ingest                3%               while bursts arrive
energy detectors                    0.5%             while bursts arrive
decoder, table, gate, report        0.5%             a few cycles an occasion
transform, readout                  0.5%             gated off
combiner, noise, search             0.5%             gated off
leakage                             0.5%             always
**total**                           **14%**
==================================  ===============  =====================================

The first budget gave the clock roots 3%, from an estimate of the tree made before layout. The
routed tree is larger: from the clock pin to every clock gate's clock input across the 2.4 mm
die and into the four partitions, with a buffer beside each gate's output, it holds about
4,400 cells. It switches in every cycle whatever the gating does, about 26 pF a cycle at the
typical corner (4.6 mW at 1.2 V and 120 MHz, 8.0% of full load on the layout of commit
10ed455). Gating the partitions' roots while they are idle would need a change of the frozen
RTL, so we budget the network as it stands, with half a point of room. The other groups are
budgeted at the measured figure with room, and leakage, 0.03% at the typical corner, takes
0.5%. The total keeps one point under the requirement.

The power script measures the ratio from the bench's ``idle`` and ``workload`` runs on
the final netlists with extracted parasitics.

Modes
-----

=========  ==========  =========  ====================================================
Mode       Period      scan_en    Constraints
=========  ==========  =========  ====================================================
func       8.333 ns    0          all port budgets below
shift      40 ns       1          scan ports 10 ns each way; other ports as in func
=========  ==========  =========  ====================================================

Port budgets in ``func``, against the mean clock arrival at the registers (minimum 0):

=====================================  ============
Ports                                  Budget
=====================================  ============
``binA_*`` inputs, ``binA_ready``      3.3 ns
``desc_*`` inputs, ``desc_ready``      4.2 ns
``rpt_*`` outputs, ``rpt_ready``       4.5 ns
``rst_n``                              4.2 ns
partition inputs and outputs           3.0 ns
=====================================  ============

The partition budget leaves 5.3 ns inside the partition for each port path, which
ends or starts at a register next to the pin, and 5.3 ns at the top for the wire
between the partition pin and the top's register, which crosses up to 2.7 mm for the
south-strip signals. The partitions' ``rst_n`` is the one exception: it comes from the
top's ``rst_n`` port through one AND gate (see Reset), so it arrives after the top's
4.2 ns input budget and its wire, later than the partition budget. Inside the partition
it ends at stage r3 next to the pin; the top's timing reads the whole path through the
partition's timing view.

Scan
----

Mux-D scan flip-flops (sg13g2_sdfrbp_1) replace the plain ones after the floorplan and
are stitched by location after global placement. Each partition has two chains; top
chain 2A + k runs through partition A's chain k and a segment of top registers. The
scan ports are in the RTL with their outputs tied low and are listed as inserted. The
project's own chain flush test runs on each level's final netlist.

Floorplan
---------

Partition, in the frame of ``u_ant0`` with its pins on the north edge:

- A macro column on the west holds, from north to south, the ingest buffer (R0, pins
  facing south), the ingest logic, bank 0 (R0, pins facing south), a gap of about
  240 um for the butterfly, and bank 1 (MX, pins facing north). The two banks' pins
  face the butterfly between them.
- A logic column on the east holds the Zadoff-Chu generator, the energy detector, the
  sequencer, the readout and the port registers.
- Pins lie on the north edge, in the east half, next to the top's centre channel, on Metal2
  and Metal4 over each other one track apart, 1.68 um long so that each pin's via to Metal3
  finds a place of its own along it.
- The outline comes from 52% starting utilization at the first synthesis.

Top, near-square (2,379.36 x 2,381.40 um as built on 84b1606):

- The four partitions stand 2 x 2 (R0, MY, MX, R180) with 40 um channels both ways,
  so every partition's pins face its strip next to the centre channel.
- The north strip (268 um) holds the decoder, table, gate, combiner, noise, search and
  report, and the bin port registers of antennas 0 and 1 at its west end.
- The two profile memories stand upright in shoulders beside the north-row partitions,
  their pins facing the partitions across a column of capture registers. With the
  memories in the north strip, as first drawn, the strip had to be about 630 um deep and
  the die came to an aspect ratio of 0.75; the shoulders keep it square. The shoulders
  beside the south row hold only buffer rows.
- The south strip (117 um, set by the 70 pins of antennas 2 and 3 on every third Metal3
  track) holds their bin port
  registers, the pair adder, and the decision registers of partitions 2 and 3. Its
  signals to the north strip cross the north-row partitions on TopMetal1, between the
  partitions' TopMetal1 straps, and the combiner captures them in registers on the north
  side.
- No cell stands in the channels between the partitions: wires between the strips come
  down to their cells only in the strips. Repeaters in the centre channel took via
  stacks down from TopMetal1 at the channel's edges, beside the partitions' pins, where
  the router left shorts that its rounds did not resolve.
- Bin ports are on the west edge, descriptors on the north edge, reports on the east
  edge.

Routing and power
-----------------

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails, Metal5
straps (across the SRAMs too, whose supply pins run on Metal4) and TopMetal1 straps,
which are the partition's supply pins. The top routes signals up to TopMetal1; its grid
has Metal1 rails in the strips, Metal5 straps over its SRAMs, TopMetal1 straps over the
strips and TopMetal2 straps across the die, which join the partitions' TopMetal1 pins
and are the top's supply pins.

The static IR drop limit is 3% per rail. Drops at the two levels add, so we split it:
at most 1.5% inside a partition and 1.5% at the top.

Per-occasion energy floor (late change)
---------------------------------------

Bursty Wi-Fi passes the static energy floor, so the energy gate runs transforms on
occasions that hold no preamble. With this change the L1 controller can give an occasion a
floor of its own in the descriptor's floor field, and the partition's detector holds a hit
against such a floor over two occasions. The field comes in the descriptor, so no port
changes. The change is taken as an ECO: the frozen RTL and bench stay as they are, and the
change stands as patches that the build applies to a copy of them. The document "Interface
and data formats" gives the field, the code on ``occ_floor`` and the arithmetic, in its parts
marked for this change.

Which floor
~~~~~~~~~~~

- Field zero: the detector compares against the static floor copied into the record, and
  holds nothing. This is the frozen behaviour, exactly. Every descriptor written so far
  carries zero in that field, so every frozen case gives the same reports.
- Field nonzero: the field replaces the static floor for that occasion, also when it is
  lower. Fields above ``16'h3FFF`` read as ``16'h3FFF``. We let the field replace the floor,
  not raise it, because the controller knows the occasion's interference in both directions
  and a maximum of two floors would need a second comparator.
- The limit of ``16'h3FFF`` (E of 8.4 million) is reached only by bins near full scale (rms
  about 31,000), far above any Wi-Fi floor. It frees the two top bits of ``occ_floor``, which
  carry the mark of an occasion floor to the partition.

The decoder keeps the field from the descriptor's last word until it writes the record, and
writes the chosen floor into the record's 16 floor bits, which ``occ_floor`` carries to each
partition. An occasion floor goes in with ``2'b11`` in bits [15:14]. No burst energy reaches a
static floor above ``16'hBFFF`` (E is at most 571 x 32,768 = 36,544 x 512), so the decoder
writes such a floor as ``16'hBFFF``, and no static floor carries the mark. The occasion table
and the gate do not change.

Held decision
~~~~~~~~~~~~~

Each partition's detector keeps one bit, ``held``: its last measured burst reached an
occasion floor. The controller sets the field for occasions with Wi-Fi around, and a user can
send its preamble in consecutive occasions. The hold lets the second of these through when its
energy alone stays under a floor raised for Wi-Fi, at the cost of one transform.

Cycle by cycle, in the partition:

- A burst is measured when the detector writes its result. That is the fourth edge after the
  cycle in which the burst's last word (or its 571st bin) leaves the skid buffer, as in the
  frozen design. Call it edge F.
- At edge F, with ``reached`` = E >= floor x 512 against the occasion's floor and ``on`` = the
  occasion has a floor from the field: ``hit`` takes ``reached`` OR (``on`` AND ``held``), and
  ``held`` takes ``on`` AND ``reached``. Both read the values from before F, so a hit never
  holds itself beyond the next measured burst.
- ``det_hit`` is formed from ``hit`` as before (LBT clear and not missing), in the same cycle,
  so ``det_*`` timing is unchanged.
- At every other edge ``held`` keeps its value. The start of a burst, a ``det_*`` or ``go_*``
  transfer, the closing of an occasion and configuration packets do not touch it. The
  partitions' reset clears it.
- A burst that is never measured leaves ``held`` as it is. That is a burst cut off by its
  occasion's decision before its last bin, and a burst whose measurement edge is the one at
  which the next burst starts (only possible when a decision closed its occasion first).

Edge cases
~~~~~~~~~~

================================  ==========================================================
Between the two occasions         Held decision
================================  ==========================================================
an occasion skipped for LBT       kept. The detector measures nothing in it, and a user that
                                  found the channel busy sends in the next clear occasion.
no burst at the antenna           kept, and the antenna is flagged missing with no hit in
                                  that occasion. There is no new measurement, and a missing
                                  antenna has nothing to transform.
antenna disabled by the mask      follows the bursts that the antenna still gets. The
                                  partition never sees the mask, so the change stays inside
                                  the detector, and the gate ignores the antenna's hit and
                                  absence while it is disabled.
reset                             cleared. Reset restores every state of the partitions, and
                                  the occasion that the hit belonged to is lost.
configuration packet              kept. The partition never sees configuration packets, and
                                  the occasion floor belongs to each descriptor.
occasion with the field zero      cleared when its burst is measured, and not applied to it.
                                  An occasion without the field is the frozen detector, and
                                  the controller ends a hold by leaving the field out.
================================  ==========================================================

The held decision of a disabled antenna applies after the mask enables it again, in the same
way as after an absent burst.

Cost
~~~~

================================  ==================================  ======================
Unit                              Added logic                         Registers
================================  ==================================  ======================
``ant_energy`` (each partition)   mark decode, two top floor bits     1 (``held``), clocked
                                  cleared, OR and AND at the result   by the sum's clock gate
``top_desc_dec``                  field test, limit, floor select     16, one clock gate
================================  ==================================  ======================

The partition keeps its comparator: the mark only clears the two top bits of its floor
input. In the spare cells' mix that is about ten gates from the groups next to the detector
and one spare flip-flop, well inside the 2% of the partition's 14,403 cells that the ECO may
change. ``ant_ingest`` and ``prach_ant`` carry the 16 floor bits as before.

Verification
~~~~~~~~~~~~

The reference model has the change behind a switch, off by default. Two cases, ``floor`` and
``hold``, are written with it on. The patched bench runs them with the frozen twelve on the
patched RTL. ``floor`` covers Wi-Fi above the static floor with and without the field, a
preamble above both floors, a field below the static floor, the limit of ``16'h3FFF`` at E of
16,382 and 16,383 x 512, and static floors of ``16'h8EC0`` and ``16'hC000``. ``hold`` covers the
hold and each edge case above.

What was run on the patches: the patched bench passes its fourteen runs (the frozen twelve,
``floor`` and ``hold``) on the patched RTL, in the four-state simulator and in a two-state
build (about 20 s for all fourteen), with the same figures as the frozen design (latency
7,097 cycles, occasion interval 5,745, workload 40,068). The frozen bench on the frozen RTL passes its twelve runs and fails ``floor`` and
``hold`` at their first occasion that the change gates. Each of ten single edits of the
changed logic (the hold, its reset, the mark, the field's limit, the static floor's code)
fails ``floor`` or ``hold``. Synthesis, the layout ECO, equivalence and the sign-off have not
been run on the change.
