Review coverage
===============

Each finding of the design review (see the document "Design review") is covered by a
bench run, an RTL assertion, or a measurement. This table gives the state of each, as
last run. Bench runs are those of the self-checking testbench (tests/cases); the
assertions live in the RTL and fire in every run.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Test or run
     - State
   * - DR-1
     - ``zones``: preambles in every zone, the zone spanning index 512 for Ncs 5 to 8
     - passes
   * - DR-2
     - ``zones`` (zone direction, delay 0 and the largest delay), ``config``
       (Ncs 0 and 9, u 0 and 571 rejected and counted)
     - passes
   * - DR-3
     - ``fullscale`` (impulse, tone and full-scale preamble on all antennas); assertions
       ``sum_fits``, ``rotation_fits`` and ``power_fits`` in ``ant_bfly``
     - passes; assertions never fire
   * - DR-4
     - ``throughput`` (every back-to-back occasion processed), ``backpressure``
       (report back-pressure over whole occasions)
     - passes
   * - DR-5
     - ``alignment`` (skewed streams, a missing antenna, bins during loads); index
       assertions in ``top_combine``; bank read/write assertions in ``ant_fft_seq``
     - passes; assertions never fire
   * - DR-6
     - ``alignment`` (missing burst, late descriptor, header before its descriptor,
       older header)
     - passes
   * - DR-7
     - ``reset`` and every run under the four-state simulator, where the bench fails
       on an unknown control output after reset
     - passes in both simulators
   * - DR-8
     - ``reset`` (mid-packet on the descriptor port and a bin port, transfers in the
       first cycle after reset)
     - passes
   * - DR-9
     - idle-to-full-load power script on the ``idle`` and ``workload`` runs
       (``make power``)
     - 4.2% of full load on the synthesized netlists (estimate, wire-load model),
       every unit group within its budget; 10.84% on the final netlists with the
       sign-off's typical SPEF (``make power-final``), where the clock roots and
       always-on gates take 7.69% against their 3% budget; on the final netlists the
       script's activity check fails (see ``runs/measurements.rst``)
   * - DR-10
     - cell counts at synthesis
     - partition 11,577 cells (plan 17,000); top 14,256 of its own at
       ``OCC_RECORDS`` = 8 (plan 13,000, limit 26,000)
   * - DR-11
     - floorplan report script and the layout check in CI (channel widths, aspect
       ratio, utilization)
     - channels 39.8 and 37.8 um; aspect ratio 0.999
   * - DR-12
     - ``latency`` with one antenna missing, ``FIGURE latency_cycles``
     - 6,903 cycles of 7,200
   * - DR-13
     - ``fullscale`` (a full-scale occasion ahead of the checked one)
     - passes
   * - DR-14
     - signed-off timing of the partition: bank output to capture register
     - +1.36 ns or more at the slow corner (sign-off of ``prach_ant``)
   * - R1
     - ``zones``: strong preamble 0 and preamble 1 at delay 0 for Ncs 8, 3 and 1;
       the generator checks reports against the transmitted preambles
     - passes
   * - R2
     - ``alignment``: a burst that arrives after the timeout closed its occasion
     - passes
   * - R3
     - ``backpressure``: detector results while the gate waits for a profile memory,
       and in its part ``stored_memory`` the busy occasion's results while the waiting
       run's words are stored
     - passes
   * - R4
     - ``backpressure``: an antenna lacking occasion N+1 while the others stall
     - passes
   * - R5
     - ``config``: sixteen descriptors ahead of their bursts (table full)
     - passes
   * - R6
     - ``alignment``: an occasion that every enabled antenna misses
     - passes
