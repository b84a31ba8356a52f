Interface and data formats
==========================

This document gives everything that is seen at the ports of ``prach_top`` and of the
antenna partition ``prach_ant``, with the packet formats, the report words and the
exact arithmetic behind every reported number. A testbench and the reference model
are written from it. All transfers are valid/ready: a word moves on a rising edge of
``clk`` at which both valid and ready are high. Valid, once high, stays high with its
data unchanged until the word moves. Bit fields marked reserved are written as zero
and ignored on input.

Top-level ports
---------------

=====================  =====  =====  ========================================================
Port                   Dir    Width  Use
=====================  =====  =====  ========================================================
``clk``                in     1      the only clock, 120 MHz in ``func``, 25 MHz in ``shift``
``rst_n``              in     1      synchronous reset, active low, held at least 16 cycles
``binA_valid``         in     1      bin stream of antenna A (A = 0..3), west edge
``binA_ready``         out    1
``binA_data``          in     32     header word or one bin
``binA_last``          in     1      marks the last word of a burst
``desc_valid``         in     1      descriptor stream, north edge
``desc_ready``         out    1
``desc_data``          in     32
``desc_last``          in     1      marks the last word of a packet
``rpt_valid``          out    1      report stream, east edge
``rpt_ready``          in     1
``rpt_data``           out    64
``rpt_last``           out    1      marks the summary word of an occasion
``scan_en``            in     1      0 in ``func``, 1 in ``shift``
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs (tied low in the RTL)
=====================  =====  =====  ========================================================

Bin stream
~~~~~~~~~~

A burst is one header word followed by the occasion's 571 frequency bins. The word
that carries ``binA_last`` ends the burst.

==========  ===================================================================
Word        Content
==========  ===================================================================
header      ``[31:16]`` marker ``16'hC3A5``, ``[15:8]`` reserved, ``[7:0]`` tag
bin k       ``[31:16]`` I, ``[15:0]`` Q, both two's complement
==========  ===================================================================

A burst whose first word does not carry the marker is dropped up to and including its
``binA_last`` word and counted in the summary word's drop count. A burst that carries
``binA_last`` on its header word is dropped and counted the same way. After reset the
first word on each bin port is taken as a header.

The burst of an occasion is matched to the occasion by its tag. Tags are 8-bit
sequence numbers: each descriptor's tag follows the previous descriptor's in sequence
modulo 256, and a gap, such as one left by a dropped descriptor, is allowed. They are
compared modulo 256: with ``diff = (header_tag - tag) mod 256``, the header is equal
for 0, newer for 1 to 127 and older for 128 to 255.

Descriptor stream
~~~~~~~~~~~~~~~~~

Every packet is exactly three words, a header and two payload words, and ends with
``desc_last`` on its third word.

==========  =========================================================================
Word        Content
==========  =========================================================================
header      ``[31:24]`` marker ``8'hD5``, ``[23:20]`` type, ``[19:8]`` reserved,
            ``[7:0]`` length, which must be 2
==========  =========================================================================

Occasion descriptor, type 1:

==========  =========================================================================
Word        Content
==========  =========================================================================
payload 1   ``[31:24]`` tag, ``[23]`` LBT outcome (1 = channel clear),
            ``[22:13]`` root index u (1 to 570), ``[12:9]`` Ncs (1 to 8), ``[8:0]`` reserved
payload 2   ``[31:16]`` floor field: the occasion's energy floor, 0 for none (per-occasion
            floor change; without it reserved, zero), ``[15:0]`` reserved
==========  =========================================================================

Configuration packet, type 2:

==========  =========================================================================
Word        Content
==========  =========================================================================
payload 1   ``[31:16]`` static energy floor, ``[15:8]`` threshold factor (unsigned,
            four fraction bits), ``[7:4]`` reserved, ``[3:0]`` antenna enable mask
payload 2   ``[31:16]`` occasion wait limit in cycles, ``[15:10]`` reserved,
            ``[9:0]`` missing-antenna timeout in cycles (values above 600 read as 600)
==========  =========================================================================

A packet is dropped, and counted in the summary word's drop count, when its header
lacks the marker, its type is neither 1 nor 2, its length is not 2, ``desc_last``
comes on any word but the third, or a descriptor has u outside 1 to 570 or Ncs
outside 1 to 8 (which is the rule 64 x Ncs < 571). A dropped packet is consumed up to
and including its ``desc_last`` word. A packet whose ``desc_last`` comes late is
dropped through that late word. The floor field is not checked. Only a packet that
passes every check takes effect, and it takes effect as a whole, on its last word.

An accepted descriptor writes one occasion record. The record copies the
configuration in force at that moment (static floor, threshold factor, enable mask);
a configuration packet changes no record that is already in the table. With the per-occasion
floor change, a nonzero floor field takes the place of the static floor in the record (see
"Per-occasion floor" below). The timeout
and the wait limit are read by the energy gate while it waits and are not copied.

========================  =========  ===================
Configuration register    Width      Value after reset
========================  =========  ===================
static energy floor       16         ``16'h0100``
threshold factor          8          ``8'h40`` (4.0)
antenna enable mask       4          ``4'hF``
occasion wait limit       16         12,800
missing-antenna timeout   10         600
========================  =========  ===================

``desc_ready`` is low while the occasion table holds ``OCC_RECORDS`` records or while
the decoder computes an inverse root (at most 40 cycles after a descriptor's last
word).

Report stream
~~~~~~~~~~~~~

Every accepted descriptor produces exactly one summary word, in the order in which the
descriptors were accepted. A processed occasion's detection words come first, one per
reported preamble, so each reported zone exactly once. Their order within the occasion
is chosen by the design and may differ from one occasion to the next; a receiver must
not rely on it. The summary word comes last and carries ``rpt_last``.

Detection word:

===========  ================================================================
Bits         Content
===========  ================================================================
``[63]``     0
``[62:55]``  tag
``[54:49]``  preamble index v (0 to 63)
``[48:41]``  timing advance (profile-index offset of the peak in its zone)
``[40:37]``  reserved
``[36:32]``  exponent of the combined profile
``[31:0]``   peak power S of the zone
===========  ================================================================

Summary word:

===========  ================================================================
Bits         Content
===========  ================================================================
``[63]``     1
``[62]``     index error: the four power streams disagreed on an index
``[61:54]``  tag
``[53]``     LBT outcome
``[52]``     gated: LBT clear but no enabled antenna hit, so not processed
``[51:48]``  missing flag per antenna (bit A for antenna A)
``[47:44]``  mismatch flag per antenna; 0 for an antenna flagged missing because
             its ``det_*`` did not come
``[43:37]``  detection count (0 to 64)
``[36:32]``  exponent of the combined profile
``[31:24]``  drop count: bursts and packets that fail the header or packet checks
             since the previous summary word (descriptor port and all four bin
             ports), saturating at 255. What a partition drops (a burst by the
             tag rules or a decision, bins beyond the 571st, the bins of an
             occasion with LBT not clear) is not counted.
``[23:0]``   noise floor, bits ``[31:8]`` of the noise floor N
===========  ================================================================

An occasion that is not processed (LBT not clear, gated, or every enabled antenna
missing) has detection count, exponent and noise floor zero. Flags of antennas that
the occasion's enable mask disables read zero.

A bad burst is counted on its first word and a bad packet on its last. Each counted
drop is in exactly one summary word: the first that enters the report queue after the
drop is counted.

Reset
-----

``rst_n`` is registered twice at the top (stages r1 and r2). The partitions take the AND
of ``rst_n``, r1 and r2, which falls with ``rst_n`` and rises with r2, and register it once
more (stage r3). Let E be the first rising edge at which ``rst_n`` is sampled low and R
the first later edge at which it is sampled high.

- From edge E on, every ready output and ``rpt_valid`` are low. A transfer that
  happens at edge E itself is discarded.
- The partitions' logic is in reset from edge E until edge R + 2, the top's logic
  from the edge after E until edge R + 1.
- Every ready output rises at the earliest after edge R + 3, so the first transfer
  that can be accepted happens at edge R + 4. ``rpt_valid`` stays low until a
  report exists.
- After reset every input port expects the start of a burst or packet. Every record,
  every occasion in the partitions and every queued report is lost, and the
  configuration registers return to their reset values.

Occasion flow
-------------

Each antenna partition works through the occasions of the table in order. The top
announces to a partition one occasion at a time on ``occ_*``; the partition matches
bursts to it, measures the energy, and answers on ``det_*``. The energy gate takes
the oldest undecided occasion, waits for the answers of every enabled antenna, and
sends the same ``go_*`` to all four partitions in one cycle: run (with the inverse
root) or skip. A run reserves one of the two profile memories. The four partitions
run the transform in lockstep and stream powers on ``pwr_*``; the top combines them,
measures the noise floor, searches the 64 zones and reports.

Occasion table
~~~~~~~~~~~~~~

The table is a circular store of ``OCC_RECORDS`` records with four kinds of position:
the tail (next record written by the decoder), one announcement position per
partition, the gate position (oldest undecided record) and the head (oldest record
not yet reported). A record is freed when its summary word enters the report queue.

Announcement (``occ_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

The top offers partition A the record at A's announcement position as soon as that
record exists and ``occ_ready`` of A is high; the position advances on the transfer.
``occ_ready`` is high while the partition holds no announced occasion, so at most one
occasion is announced to a partition at any time.

Ingest and alignment (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With occasion T announced, a header on ``bin_*`` is compared with T:

- equal: the burst is T's. Its bins are stored (or, if T's LBT outcome is not clear,
  accepted and dropped). At ``bin_last`` the partition sends ``det_*`` for T.
- older: the burst is dropped through ``bin_last`` and T's mismatch flag is set.
- newer: T is closed as missing (``det_*`` with the missing flag), and the header is
  held, with ``bin_ready`` low, until the next occasion is announced and compared.

A header that arrives with no occasion announced is held, with ``bin_ready`` low,
until one is. A burst of other than 571 bins sets T's mismatch flag: bins beyond the
571st are dropped, and a short burst is completed with zero bins before the next
header is taken.

A short burst's ``det_*`` word also leaves at ``bin_last``, and the zero fill (one word
every other cycle) is written after it. ``go_ready`` is low from the edge after the one at
which that word moved until the fill is written, so that no decision loads a partly
filled occasion, unless an older occasion still waits for its decision: one that the
partition has closed by its ``det_*`` word (keeping its words, or without words: LBT not
clear, or missing) and whose ``go_*`` has not arrived. Decisions come in the order of the
occasions, so that decision comes first, and it may free the space that the fill waits for.
The fill does not lower ``go_ready`` until it has arrived; from the edge after its transfer
``go_ready`` stays low until the fill is written.

The partition closes T, and raises ``occ_ready`` again, when its ``det_*`` word for T
has been accepted and T's zero fill, if any, is written, or when ``go_*`` for T arrives,
whichever is first. A partition keeps the words of an occasion that it has closed
this way until ``go_*`` for that occasion arrives, and closes the next occasions
meanwhile. A ``go_*`` for T
that arrives before T's burst is complete makes the partition free the words that T
already holds and drop the rest of that burst through ``bin_last``; the run then uses
zeros for this antenna and sends no ``det_*`` for T.

The ingest buffer is a circular store of 512 words of two bins each (bin 2j in
``[63:32]``, bin 2j + 1 in ``[31:0]``); an occasion takes 286 words from a word
boundary, and its last word's low half is zero. ``bin_ready`` falls when the buffer
cannot take the next word. Words are freed when the load reads them, or at once for a
skipped or closed occasion. The buffer's single port alternates: the load owns the
cycles in which a free-running phase bit is 0 and ingest writes in the others.

Energy detector (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an occasion with LBT clear::

    E   = sum over the burst's bins of (I >>> 8)^2 + (Q >>> 8)^2     (25 bits)
    hit = E >= floor * 512

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and floor is the
occasion's ``occ_floor``. An occasion with LBT not clear never hits.

Per-occasion floor (change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection belongs to the per-occasion floor change and applies only with it. With
``field`` the descriptor's floor field and ``static`` the record's copy of the static floor::

    on      = field != 0
    floor   = on ? min(field, 16'h3FFF) : static
    reached = E >= floor * 512
    hit     = reached | (on & held)
    held    = on & reached                      (hit reads held from before the burst)

``held`` is one bit per partition, cleared by reset. The partition writes ``hit`` and ``held``
together when it measures a burst, that is for an occasion with LBT clear whose burst it
takes to its last word (or its 571st bin). Every other occasion leaves ``held`` unchanged (LBT
not clear, no burst, a burst cut off by the decision). The partition measures the bursts of a
disabled antenna too. An occasion with ``on`` low compares against the static floor and takes
no held decision, as without the change, and its measured burst clears ``held``.

The record's floor reaches the partitions on ``occ_floor`` in this code:

==================  =================================================================
``occ_floor``       Meaning
==================  =================================================================
``[15:14]`` = 11    occasion floor ``min(field, 16'h3FFF)`` in ``[13:0]``, ``on`` high
otherwise           static floor, ``on`` low
==================  =================================================================

A static floor above ``16'hBFFF`` goes out as ``16'hBFFF``. No burst reaches either (E is at
most 571 x 32,768 = 36,544 x 512), so the static floor's outcome is unchanged.

Energy gate (top)
~~~~~~~~~~~~~~~~~

For the record at the gate position (occasion G):

- ``det_*`` words whose tag equals G are taken as they arrive; a word whose tag is
  older than G is taken and ignored; a newer one waits.
- The missing-antenna timeout counts cycles in which at least one ``det_*`` for G has
  been taken, from any partition, disabled ones included, and the occasion wait cycles in
  which none has been taken. Neither counts in a cycle in which a partition's ``go_busy``
  is high: from the cycle after a ``go_*`` transfer until the partition has taken that
  decision and its load is done. A ``go_ready`` that is low for a zero fill stops neither,
  also when the fill runs on after a decision. Both counts start at zero when G reaches
  the gate position.
- G is decided when every enabled antenna has answered, or the timeout count reaches
  or exceeds the missing-antenna timeout, or the wait count reaches or exceeds the
  occasion wait limit. An enabled antenna that has not answered by then is flagged
  missing.
- The decision is run when LBT is clear and at least one enabled antenna hit, else
  skip. A run needs a free profile memory and waits for one; it is never skipped for
  that reason. ``go_*`` is sent when every partition's ``go_ready`` is high and G has
  been announced to every partition, and never at the edge after one at which a
  ``det_*`` word moved, since a partition may lower ``go_ready`` at that edge (see
  "Ingest and alignment"). ``go_zero`` is set for the antennas that G's
  enable mask disables and for those flagged missing, so a burst that completes
  while the decision is on its way never enters the sum of an antenna reported
  missing.

Transform (partition)
~~~~~~~~~~~~~~~~~~~~~

A run loads the occasion, runs passes 1 to 9 and then pass 10, whose outputs leave on
``pwr_*``. An antenna that lacks the occasion (closed by a newer header or by
``go_*``), or that ``go_zero`` marks as disabled or missing, runs the same cycles on
zero bins. Every run takes the same number of cycles in all four partitions, so the
four ``pwr_*`` streams are cycle-aligned.

Combining, noise, search and reports (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner writes profile word n of the reserved memory as each pass-10 output
arrives, checks that the four streams carry the same index, and flags an index error
if not. The noise floor and threshold follow. Once the occasion is the oldest one not
yet reported, the search reads words 0 to 511, judges each zone against its neighbours and
writes each zone's entry into a word that it has read, then tests the zones' peaks against
each other's sidelobes in two sweeps over the entries, and queues each detection word for
``rpt_*`` as the second sweep finds it; the summary word follows the last one. When
the queue is full the search waits, the profile memory stays reserved, and
back-pressure reaches the partitions through the gate.

Arithmetic
----------

Every number below is exact; the reference model computes the same. ``>>>`` is an
arithmetic right shift (toward minus infinity), ``>>`` a logical one, and
``round(x)`` rounds half away from zero.

Reference sequence
~~~~~~~~~~~~~~~~~~

For root u the top computes ``uinv`` with ``u * uinv mod 571 = 1``. For k = 0..570::

    phi(k) = 286 * (uinv * k * k + k) mod 571
    Tc(p)  = round(32767 * cos(2 pi p / 571)),  Ts(p) = round(32767 * sin(2 pi p / 571))
    ref(k) = (Tc(phi(k)), -Ts(phi(k)))          as (real, imaginary), 16 bits each

The generator steps ``phi(k+1) = phi(k) + delta(k) mod 571`` with
``delta(0) = 286 * (uinv + 1) mod 571`` and ``delta(k+1) = delta(k) + uinv mod 571``.
The table holds p = 0..285; ``Tc(571 - p) = Tc(p)`` and ``Ts(571 - p) = -Ts(p)``.

Load
~~~~

For bin k = (I, Q) and ref(k) = (c, s)::

    x[k] = ((I*c - Q*s) >>> 16, (I*s + Q*c) >>> 16)        k = 0..570

A run on zeros loads x[k] = 0. Point i of the 1,024-point transform lies in bank
``parity(i)`` (the XOR of its ten bits) at address ``i[9:1]``.

Passes
~~~~~~

Pass p = 1..10 has span s = 2^(10 - p). Butterfly m = 0..511 of pass p takes points
``i = ((m >> (10-p)) << (11-p)) | (m & (s-1))`` and ``i + s``, with twiddle exponent
``e = (m & (s-1)) << (p-1)`` and twiddle ``(Wc, Ws) = (round(32767 cos(2 pi e/1024)),
round(32767 sin(2 pi e/1024)))``. In pass 1, points 571 to 1023 read as zero whatever
the banks hold.

Each pass shifts its inputs by ``sh_p`` bits, chosen from M, the largest magnitude of
any real or imaginary component written by the previous step (the load for pass 1,
where the forced zeros count as zero): ``sh_p = 0`` for M <= 11584, 1 for
M <= 23169, 2 otherwise. Component by component::

    a = X[i] >>> sh_p,  b = X[i+s] >>> sh_p
    sum = a + b,        dif = a - b
    passes 1 to 9:  X[i] = sum
                    X[i+s] = ((dif.re*Wc - dif.im*Ws) >>> 15, (dif.re*Ws + dif.im*Wc) >>> 15)
    pass 10:        P[n] = sum.re^2 + sum.im^2,  P[n+512] = dif.re^2 + dif.im^2,  n = bitrev9(m)

No value overflows 16 bits, and every power is below 2^30. The partition's exponent
is ``exp = sh_1 + ... + sh_10`` (0 to 20).

Combining
~~~~~~~~~

With powers P0..P3 and exponents e0..e3 of the four antennas at one index, the south
strip adds antennas 2 and 3 and the north strip adds the rest::

    e23 = max(e2, e3),   S23 = (P2 >> 2*(e23 - e2)) + (P3 >> 2*(e23 - e3))
    e   = max(e0, e1, e23)
    S   = (P0 >> 2*(e - e0)) + (P1 >> 2*(e - e1)) + (S23 >> 2*(e - e23))

S is below 2^32, and e is the exponent reported for the occasion. Profile word n holds
``{S[n], S[n+512]}``, S[n] in bits ``[63:32]``, until the search has read it; words 0 to 127
then take the zone entries of the search ("Search and reports").

Delays, zones and noise
~~~~~~~~~~~~~~~~~~~~~~~

Profile index i (0..1023) stands for the nearest delay ``d(i) = (i * 571 + 512) >> 10``
(rounding down would move the peak of a preamble at delay 0 into the next zone for
about half of the zones). Zone v (0..63)
covers the delays ``[z_v, z_v + Ncs)`` with ``z_v = (571 - v*Ncs) mod 571``, so zone 0
is ``[0, Ncs)`` and the zones run down from 571. The unassigned region is the delays
``[Ncs, 571 - 63*Ncs)``. ``first(v)`` is the smallest index with ``d(i) >= z_v``.

The noise floor is the mean of S over the unassigned region's indices::

    count(Ncs) = number of indices i with Ncs <= d(i) < 571 - 63*Ncs
    recip(Ncs) = round(2^24 / count(Ncs))
    N          = min((sum of S over the region * recip(Ncs)) >> 24, 2^32 - 1)
    threshold  = (N * factor) >> 4

Search and reports
~~~~~~~~~~~~~~~~~~

The peak of zone v is the largest S[i] over its indices, at the lowest such index
``i_v`` if several are equal; its timing advance is ``i_v - first(v)``. Zone v is
reported when its peak exceeds the threshold, no neighbour zone explains it, and no
other zone's sidelobes explain it. Both rules apply to the zones' peaks as found, not to
what is reported, so a dropped zone still explains others, and the result does not depend
on the order in which zones are judged. The distance of two peaks is the cyclic one,
``d = min(|i_w - i_v|, 1024 - |i_w - i_v|)``: zone 0 begins at index 0 and zone 1 ends at
index 1023, so peaks are compared across the end of the profile.

Neighbours. A neighbour zone w (v - 1 or v + 1, within 0..63) explains v when its peak
is larger (or equal with w < v) and d is at most 4. This removes the main lobe of a peak
near a zone edge, whose second sample falls into the next zone.

Sidelobes. One preamble at a delay between two indices gives, x indices from its true
position, the amplitude ``|D(x)| / 571`` of its peak, with
``D(x) = sin(571 pi x / 1024) / sin(pi x / 1024)``; a whole or fractional delay is a phase
ramp over the 571 bins, and the four antennas' powers add with the same shape. The peak
sample lies within half an index of the true position, so it has at least ``D(1/2) / 571``
(0.877) of the true peak, and a sample d indices from it lies at least d - 1/2 from it.
The power of every such sample relative to the peak sample is thus at most the envelope::

    E(d) = max over x >= d - 1/2 of (D(x) / D(1/2))^2

which is -12.1 dB at d = 2 and 3, -16.7 dB at 4, -21.8 dB at 8, -28.3 dB at 16, -33.9 dB
at 32, -39.8 dB at 64, -45.7 dB at 128, -51.0 dB at 256 and -54.0 dB at 512. For large d it
falls off only as about ``(1024 / (571 pi d))^2``, 6 dB per doubling, while the noise floor of the
unassigned region rises far less with the same peak; so from about 10 dB per bin a lobe two
to four zones away (for small Ncs) passes a threshold of 4 times the floor, and at high
levels one anywhere in the profile can. The rule therefore applies at every distance and for
every zone's peak. Its bound lies at least 6 dB above E(d) from d = 2 on: the margin covers
two peaks whose lobes add in phase at one sample (twice the amplitude), or a lobe at the
threshold with noise added. The bound is taken on a level of two binary digits of
resolution::

    lg(x)  = 8 * e + m       e the position of the leading one of x, m the three bits below it
                             (lg(0) = 0); 8 log2(x) - 1.69 < lg(x) <= 8 log2(x)
    g(d)   = min(41 + 64 d, 560 + 16 d, 1080 + 4 d, 1501 + d)     in 1/128 of a binary order

Zone w explains zone v (w not v, any distance) when::

    16 * lg(peak_v) + g(d) <= 16 * lg(peak_w)

g(d) / 128 binary orders, with the 0.64 dB that lg can lose, stays below the attenuation of
E(d) less 6 dB for every d from 2 to 512, by at most 3.1 dB from d = 5 on. Since g(1) = 105,
w explains v only with a larger level, so two zones never explain each other.

Cost. A weaker preamble d indices from a stronger one is reported only if its peak is above
``2^(-g(d) / 128)`` of the stronger peak (within the resolution of lg): -4.0 dB at d = 2,
-8.5 dB at 5, -13.0 dB at 8, -18.4 dB at 14, -23.7 dB at 28, -31.4 dB at 64, -37.4 dB at 128,
-41.3 dB at 256 and -47.3 dB at 512. For Ncs 8 (14 indices a zone) a preamble in the zone next
to a strong one but one must be within about 24 dB of it, and for Ncs 4 (7 indices) within
about 18 dB; a weaker preamble is lost where it lies below that, as a lobe of the same level
would be dropped there.

Zone entries. The search keeps each zone's peak in the profile memory of its occasion, in a
word that it has read before: with U the zone of delay 286 (63 where that delay lies in the
unassigned region, for Ncs 1 to 4), zone v's entry is word ``2 * (63 - v)`` for v above U
and ``2 * (U - v) + 1`` otherwise, so the entries fill words 0 to 127. An entry holds
``[53:46]`` lg(peak_v), ``[45:42]`` the timing advance, ``[41:32]`` i_v and ``[31:0]`` the
peak; bits ``[63:54]`` are not read. The sweeps take lg and i_v from the entries, and a
detection word its peak and timing advance.

Antenna partition ports
-----------------------

Every partition port is registered next to its pin. Each valid/ready receiver has a
two-entry skid buffer, so every ready output comes from a flip-flop.

==================  =====  =====  ===================================================
Port                Dir    Width  Use
==================  =====  =====  ===================================================
``clk``             in     1
``rst_n``           in     1      low with the top's ``rst_n``, high with its stage r2
``bin_valid``       in     1      the antenna's bin stream, headers already checked
``bin_ready``       out    1
``bin_data``        in     32
``bin_last``        in     1
``occ_valid``       in     1      one occasion announced
``occ_ready``       out    1      high while no occasion is announced
``occ_tag``         in     8
``occ_lbt``         in     1
``occ_floor``       in     16     floor; with the change, coded as in "Per-occasion floor"
``det_valid``       out    1      result for the announced occasion
``det_ready``       in     1
``det_tag``         out    8
``det_hit``         out    1
``det_missing``     out    1      closed by a newer header before its burst came
``det_mismatch``    out    1      older header dropped or wrong bin count
``go_valid``        in     1      run or skip decision
``go_ready``        out    1      high with no decision pending, no load running and
                                  no zero fill after an accepted ``det_*`` while no
                                  older occasion waits for its decision
``go_busy``         out    1      high from the cycle after a ``go_*`` transfer until
                                  the decision is taken and its load is done
``go_tag``          in     8
``go_run``          in     1      1 run, 0 skip
``go_zero``         in     1      run on zeros (antenna disabled or missing)
``go_uinv``         in     10
``pwr_valid``       out    1      one pass-10 butterfly per cycle, 512 in a run
``pwr_index``       out    9      n
``pwr_lo``          out    30     P[n]
``pwr_hi``          out    30     P[n+512]
``pwr_exp``         out    5      the run's exponent
``scan_en``         in     1
``scan_in``         in     2
``scan_out``        out    2      tied low in the RTL
==================  =====  =====  ===================================================

``go_*`` has a ready, but the top sends only when all four partitions are ready, so the
four accept it in the same cycle. ``pwr_*`` has no ready.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

In ``func``, every partition input arrives at most 3.0 ns after the mean clock arrival
(at least 0 ns), and every output is required 3.0 ns before the next one. In ``shift``
``scan_en``, ``scan_in`` and ``scan_out`` have 10 ns each way of the 40 ns period.
