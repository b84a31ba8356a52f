Design review
=============

The plan was reviewed twice before RTL, by reading: once for ordinary operation,
limits and budgets (DR-1 to DR-14), and a second time for flow control between the
partitions and the top (R1 to R6). Each row gives the failing case as found, its
severity, the fix that the specification now carries, and the test or run that covers
it. The state of each test is tracked in the document "Review coverage".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pass 10 yields indices n and n + 512 for butterfly m; adjacent indices come
       256 cycles apart, so two adjacent indices per profile word need a
       read-modify-write.
     - serious
     - Word n holds S[n] and S[n+512]; the search tracks the lower and upper halves
       and merges the zone at index 512.
     - run ``zones``
   * - DR-2
     - Zones were taken upward from 0 and the noise region above 64 x Ncs held
       preambles 1 to 8; Ncs = 10 left no noise region.
     - serious
     - Zones run down from 571; noise region [Ncs, 571 - 63 Ncs); Ncs outside 1 to 8
       is rejected.
     - runs ``zones``, ``config``
   * - DR-3
     - A 45-degree twiddle on a component of 15,000 gives 42,426 and wraps; four
       powers up to 2^31 overflow 32 bits.
     - serious
     - Shift 0, 1 or 2 bits a pass from the previous pass's largest component;
       powers below 2^30.
     - run ``fullscale`` and the overflow assertion in the butterfly
   * - DR-4
     - With both profile memories held the gate skipped the third occasion.
     - serious
     - The gate waits for a memory and never skips for that reason.
     - runs ``throughput``, ``backpressure``
   * - DR-5
     - Load and ingest shared the ingest buffer port with no rule; a run could reach
       a partition without its occasion; ``go_*`` had no tag; the combiner could add
       different indices.
     - serious
     - Fixed port schedule; ``go_*`` carries tag and inverse root; one pending
       decision; every run full length, on zeros where the occasion is absent;
       index check in the combiner.
     - run ``alignment`` and the index assertion in the combiner
   * - DR-6
     - One missing burst put an antenna out of step for every later occasion.
     - serious
     - Tags compared as sequence numbers; a header with no occasion announced waits.
     - run ``alignment``
   * - DR-7
     - Synchronous reset did not reach registers behind closed clock gates.
     - serious
     - The clock gate's enable is ORed with the local reset.
     - run ``reset``, the bench's unknown-value check under the four-state simulator
   * - DR-8
     - Reset in mid-packet made the packet's tail a header.
     - serious
     - Checked headers; a first word that fails is dropped through its last word and
       counted.
     - run ``reset``
   * - DR-9
     - Only the processing units were gated: idle came to 25 to 35% of full load.
     - serious
     - Every register group gated when it does not change; an idle budget per unit.
     - power script on the ``idle`` and ``workload`` runs
   * - DR-10
     - Separate multipliers and 140-bit records put the partition at 19,000 to
       23,000 cells and the top at 14,000 to 17,000.
     - serious
     - One complex multiplier; records of about 60 bits.
     - cell counts at synthesis
   * - DR-11
     - A band of top logic between the partition rows made a 420 um channel.
     - serious
     - 2 x 2 partitions with 40 um channels, north and south strips.
     - floorplan report script
   * - DR-12
     - The missing-antenna timeout had no bound and pushed latency to 7,500 cycles.
     - serious
     - At most 600 cycles.
     - run ``latency`` with a missing antenna
   * - DR-13
     - Banks 571 to 1023 hold the previous occasion's pass-9 data.
     - minor
     - Pass 1 forces those points to zero in the read path.
     - run ``fullscale`` (full-scale occasion ahead)
   * - DR-14
     - The bank's clock to output leaves about 0.6 ns, not 1 ns.
     - minor
     - Every SRAM output is registered at its pins.
     - placed and signed-off timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ncs = 8, preamble 0 at delay 0: index 1023 carries 0.32 of the peak and lies
       in zone 1, so a strong preamble 0 is also reported as preamble 1.
     - serious
     - The search drops a zone's peak that a stronger neighbour peak within four
       indices explains; the generator checks reports against the transmitted
       preambles.
     - run ``zones``
   * - R2
     - A burst that arrives after the timeout was stored for an occasion already run
       and never freed; the antenna stalled until reset.
     - serious
     - A decision closes its occasion in the partition, frees its words and cuts off
       the rest of the burst.
     - run ``alignment``
   * - R3
     - Detector results that arrived while the gate waited for a profile memory had
       nowhere to go, and the gate hung.
     - serious
     - ``det_*`` has a ready, and the gate holds two results of each partition. A
       partition keeps an answered occasion's words under their own tag while it
       closes the next occasions.
     - run ``backpressure``
   * - R4
     - The timeout ran while good antennas stalled for buffer space, so they were
       flagged missing and the occasion was lost.
     - serious
     - The timeout counts only cycles with no load running and no decision pending.
     - run ``backpressure``
   * - R5
     - Occasions announced ahead of their bursts had no storage in the partition; at
       24 records announcements were lost.
     - serious
     - The top announces one occasion at a time and keeps the rest in its table.
     - run ``config`` (table full of descriptors ahead of their bursts)
   * - R6
     - An occasion that every enabled antenna missed never timed out.
     - serious
     - The occasion wait (a configuration register) closes it with every antenna
       missing.
     - run ``alignment``
