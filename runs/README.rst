Runs
====

One row per layout run that decided something, newest last. Slack is at the slow
corner for setup and the fast corner for hold, in ns; area is standard-cell area in
um2. Each level's folder holds its pictures and the record of its runs
(``implementation.rst``) with the sign-off verdict (``signoff.txt``).
``measurements.rst`` holds the project's own measurements beside the sign-off, and
``signoff.csv`` the figures that the sign-off's record check holds later runs to.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Note
   * - prach_ant
     - 3eb0672
     - placed
     - +0.788
     - 0
     - -0.69 (ideal clock)
     - not routed
     - not run
     - 198,254
     - first outline, 1,082 x 1,036 um, 28.5% starting utilization
   * - prach_ant
     - 87ae239
     - routed, sign-off
     - +1.051
     - 0
     - +0.132
     - 0
     - 0
     - 211,336
     - outline from 52% (889 x 968 um); gate runs failed on a top assertion
   * - prach_ant
     - 79e5901
     - routed, sign-off
     - +1.051
     - 0
     - +0.132
     - 0
     - 0
     - 211,336
     - SIGNOFF PASS, 29 checks
   * - prach_ant
     - 5c8922e
     - routed, sign-off
     - +1.018
     - 0
     - +0.135
     - 0
     - 0
     - 214,676
     - 140 spare cells for the late change; SIGNOFF PASS, 28 checks
   * - prach_top
     - 3eb0672
     - placed
     - +0.62
     - 0
     - -0.32 (ideal clock)
     - not routed
     - not run
     - 446,000 (synthesis)
     - stand-in partition view; die 2,153 x 2,880 um, aspect 0.748
   * - prach_top
     - fcbbcba
     - routed
     - -0.246
     - -0.584
     - +0.033
     - 13 gcell edges
     - 92
     - 468,484
     - near-square (2,346 x 2,347 um); 228 antenna nets; sign-off not run
   * - prach_top
     - c1d9eef
     - routed, sign-off
     - -0.572 (sign-off); +0.124 (flow)
     - -1.169 (sign-off)
     - -0.019 (sign-off); +0.036 (flow)
     - 0.2% of the die above 100%
     - 0
     - 472,891
     - shoulders hold only the memories; 0 antennas; sign-off fails on slew, slack,
       port skew, gate runs and scan-input equivalence (signoff/pending)
   * - prach_top
     - 446f50e, with a trial of the ECO stage
     - routed, ECO, partial sign-off
     - -0.113 (sign-off); +0.180 (flow)
     - -0.219 (sign-off)
     - +0.073 (sign-off); +0.051 (flow)
     - 0.0% of the die above 100%
     - 10 after the route, 4 after the ECO
     - not recorded
     - vias at the LEF's resistance: port skew and gate runs pass; repeaters in the
       channels; shorts on TopMetal1 at the centre channel's edges; 4 loads over the
       limit; not kept
   * - prach_top
     - 18c0661
     - routed, ECO, partial sign-off
     - -0.092 (sign-off); +0.166 (flow)
     - -0.164 (sign-off)
     - +0.080 (sign-off); +0.052 (flow)
     - 0.2% of the die above 100%
     - 0
     - 460,660
     - no cells in the channels; 5 antenna nets and 4 loads over the limit at the
       sign-off; its whole run was stopped for the next layout
   * - prach_top
     - 68946d8
     - routed, ECO, sign-off
     - +0.114 (sign-off); +0.158 (flow)
     - 0
     - +0.014 (sign-off); -0.049 (flow)
     - 0.2% of the die above 100%
     - 0
     - 461,511
     - 173 long-wire drivers made stronger and antennas repaired in the ECO; sign-off: 28 checks passed and none failed, drc and lvs not ended in any run (the layout rebuilt from a clean build on 2026-12-21 came out the same); 0 antenna markers with the strict deck
   * - prach_top
     - trials of 2026-12-21 18:18 to 18:47 (in ``implementation.rst``)
     - global route
     - -1.619 to +0.286 (flow, thirteen trials)
     - --
     - --
     - --
     - --
     - --
     - clock gates moved or buffered, load and wire length bounds, the sign-off's cells in the
       flow; chose a buffer beside each gate's output and a 0.4 pF load bound
   * - prach_top
     - 10ed455
     - routed, ECO, whole sign-off run from 19:48
     - +0.075 (sign-off and ECO stage timing, equal); -0.016 (flat)
     - 0
     - +0.092 (sign-off and ECO stage timing, equal)
     - 0.0% of the die above 100% at global route
     - 0
     - not recorded
     - buffer beside every clock gate's output; the top's registers spread over 0.81 ns (1.94
       on 68946d8); sign-off fails slew at four tied SRAM inputs; whole run stopped at 22:52 (23 passed, electrical failed, drc, lvs and 7 more not ended)
   * - prach_ant (ECO)
     - 8cad757
     - ECO from 15 spare cells, sign-off
     - +1.018 (sign-off)
     - 0
     - +0.135 (sign-off)
     - --
     - 0
     - 214,676
     - SIGNOFF PASS (run of 19:22); 2 instances changed (0.014%); equivalent to the patched RTL
   * - prach_top (ECO)
     - 5e923e7
     - ECO with 181 new cells
     - +0.010 (ECO stage timing)
     - 0
     - +0.092 (ECO stage timing)
     - --
     - 0
     - not recorded
     - the decoder's floor_code registers, clock gate and cones; sign-off not run
   * - prach_ant
     - c4a9a51
     - routed, sign-off, release run
     - +1.018 (sign-off)
     - 0
     - +0.135 (sign-off)
     - --
     - 0
     - 214,680
     - rebuilt in a new build folder, byte for byte the layout of 18:42; views now timed as the
       sign-off times the partition; SIGNOFF PASS (23:42, 29 passed) and in the release run
       (02:33, 30 passed)
   * - prach_top
     - trials of 2026-12-21 23:27 to 23:35 (in ``implementation.rst``)
     - global route
     - +0.093 to +0.463 (flow)
     - 0
     - +0.048 to +0.060 (flow)
     - --
     - --
     - --
     - the clock port's buffer before or after the tree, on the new partition views
   * - prach_top
     - 6eef453
     - routed, ECO, sign-off without the decks
     - +0.025 (sign-off, flat +0.027)
     - 0
     - +0.090
     - --
     - 0
     - --
     - tie nets whole, clock port buffer, long signal nets split; electrical failed (hold buffers
       780 um from u_prof1_mem's data pins, 1.45 ns of slew); current density 1.403 (signal) and
       1.337 (clock)
   * - prach_top
     - 8bdce55
     - routed, ECO, sign-off without the decks
     - +0.041 (sign-off), +0.043 (flat)
     - 0
     - +0.090 (sign-off and flat)
     - --
     - 0
     - 476,236
     - hold cells at the memory pins inside the capture columns, long signal nets cut on the way
       around the partition array, clock nets left whole; 28 checks pass (02:50 and 03:05), drc and
       lvs not run on it; current density 1.324 on one clock trunk net; u_ant2 0.340 ns early
   * - prach_top (ECO)
     - 0177ab0 (on the layout of 8bdce55)
     - ECO with 208 new cells, sign-off without the decks
     - +0.069 (sign-off)
     - 0
     - +0.090 (sign-off)
     - --
     - 0
     - 479,036
     - 29 checks pass (03:48), frozen outline, pins and placement included; the new registers
       join the scan chains; drc and lvs not run
   * - prach_ant
     - 6fe1986 (RTL of 5b1a57d)
     - routed, sign-off
     - +0.998
     - 0
     - +0.139
     - 0
     - 0
     - 215,393
     - mended ingest; outline held at 889.44 x 967.68 um by 52.1% starting utilization; output
       port buffers of drive 4; SIGNOFF PASS, 29 checks (03:14); the ECO partition 30 (03:27)
   * - prach_top
     - fc1d47b (RTL of c930d5d)
     - routed, repair on routed wires
     - -2.157
     - -159
     - -0.062
     - 15,599 at global route
     - 56
     - 688,853 (global route)
     - sidelobe rule's zone table; drive-1 partition outputs drove up to 0.3 pF of top wire;
       stopped in the ECO stage
   * - prach_top
     - c8a033e (RTL of 5b1a57d)
     - routed, ECO, sign-off without the decks
     - -0.061 (sign-off)
     - -0.113
     - met (sign-off)
     - 153
     - 0
     - 714,580 (global route)
     - repairs without cells under drive 4; rst_n to u_ant2 3.4 mm misses setup; port skew 0.547 ns
   * - prach_top
     - 6ea5090 (RTL of 5b1a57d)
     - routed, ECO, sign-off without the decks
     - +0.273 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 199
     - 0
     - 699,240
     - reset pin on the west edge; 27 checks pass (04:03); die 2,492.64 x 2,494.80 um over the
       outline goal; drc and lvs not run
   * - prach_top
     - 6ea5090 scripts (RTL of 4d3564c)
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 393,767 after scan (north 347,547)
     - zone entries in the profile memory; 16,583 cells at synthesis (sign-off size); die
       2,409.12 x 2,411.64 um (5,809,915 um2), 1.6% over the outline goal; partition views
       from its placed database
   * - prach_ant
     - ac46bc1 (RTL of 6fce24d)
     - routed, sign-off
     - +0.942
     - 0
     - +0.118
     - 0
     - 0
     - 216,104
     - partition pins of 1.68 um (with 0.72 um the route stopped at 62 to 71 violations in the pin
       field); SIGNOFF PASS, 29 checks (07:14); the ECO partition 30 (07:31)
   * - prach_top
     - bf5d30c scripts (RTL of 4d3564c)
     - routed (trial)
     - +0.171 (global route)
     - 0
     - --
     - 567
     - 0
     - --
     - south strip's bin pins on every third track, die 2,379.36 x 2,381.40 um; with every second
       track 9,271 tracks over capacity
   * - prach_top
     - 84b1606 (RTL of 6fce24d)
     - routed, ECO, sign-off without the decks
     - -0.047 (sign-off)
     - -0.085
     - +0.090 (sign-off)
     - 2,173
     - 0
     - 553,225
     - die 5,666,208 um2 within the goal; 26 checks pass, slack fails on rst_n to u_ant2; clock
       spread 0.918 ns; lvs alone from 09:13
   * - prach_top
     - 2b716e5 (RTL of 6fce24d)
     - ECO stage, stopped
     - -0.223 (flow)
     - --
     - --
     - 1,632
     - 706 (stopped)
     - --
     - reset gate beside its pin: global route +0.245 ns; the ECO stage's rerouting diverged; taken
       back in 84b1606
