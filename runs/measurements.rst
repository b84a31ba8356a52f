Measurements beside the sign-off
================================

The project's own measurements of what the sign-off does not judge: flat timing across the
two levels, the scan chain flush, current density, clock insertion delay per level and the
idle power ratio. Every script exits non-zero on a fault. The runs below were made on the
layouts of commit 68946d8 (the partition's layout is unchanged since 5c8922e), by the ``make``
targets named: flat timing and power on 2026-12-21 between 01:44 and 02:05 with the scripts of
commit 735e6c6, the antenna check between 02:28 and 02:41, the scan flush and the partition's current density between 2026-12-20 23:58
and 2026-12-21 00:48, and the top's current density at 10:23 with the script of commit e20da7c
and again at 11:22 with that of 26a1dbc, which adds a report of nets at one transition a cycle
(the partition's again each time, with the same judged figures). All of them were repeated
on 2026-12-21 from 13:46 to 14:17 (``make -k measure-flat-ant measure-flat measure-scan
measure-em measure-em-top power-final`` and ``make measure-antenna``), on both levels rebuilt
from a clean build on a new machine, with the partition's sign-off run of 12:51 and the top's
run of 13:28 as inputs: every figure below came out the same.

Layout of commit 84b1606
------------------------

Both levels were built on 2026-12-23 on the RTL of 6fce24d: the partition with the scripts of
ac46bc1 (07:10), the top with those of 84b1606 (to 07:36). The measurements below read the
sign-off runs of 07:14 (partition) and 09:13 (top) and ran from 09:20 (``make measure-flat``,
then ``make -k measure-em-top measure-em measure-scan measure-flat-ant`` and ``make
power-final``).

- Flat timing of both netlists with their SPEF fails at func slow: setup -0.076 ns into
  ``u_ant2`` from ``rst_n`` (the sign-off reads -0.047 ns at the partition's pin); func fast hold
  +0.090 ns; into the partitions -0.076 / +0.344 ns, out of them +0.135 / +0.189 ns (setup at
  slow, hold at fast). Shift mode passes.
- Clock arrival at the slow corner: the top's 4,004 registers from 2.622 to 3.540 ns (spread
  0.918 ns, target 1.0 ns), mean 3.045 ns; the partitions' register means 2.877, 2.900, 2.758
  and 2.769 ns, within 0.287 ns of the top's (target 0.3 ns). At the fast corner the spread is
  0.675 ns. The partition alone reads as its sign-off (setup +0.942 ns, 0.0 ps off).
- Scan flush: the partition's 2 chains of 664 flip-flops and the top's 8 chains (1,161 to 1,165
  flip-flops through the partitions) pass.
- Current density passes on both levels. The top: supply grid at most 0.115 of the limit (a
  Metal1 rail), signal bound 0.843 on the clock port buffer's net ``clk_port13901`` (Metal1 at
  its driver), no clock net over the bound after the send gate's copy. The partition: supply grid
  at most 0.150, the cells' own pins 0.108, signal bound 0.423; 0.00% of either supply's current
  off a shape.
- Idle power 9.91% of full load (limit 15%), the clock roots and always-on gates 6.69% (budget
  8.5%).

The ECO levels of the late change on this layout (``make -k measure-eco`` from 10:02, on the
sign-off runs of 07:31 and 09:45; the target exits non-zero):

- Flat timing fails at func slow: setup -0.340 ns (u_search.capture0[34] to the candidate clock
  gate), into the partitions -0.113 ns, out of them -0.086 ns; func fast hold +0.089 ns. The ECO
  partition alone reads as its sign-off (setup +0.942 ns). Top registers' clock spread 0.915 ns
  at the slow corner.
- Current density fails on the ECO top: 1.120 of the limit on ``net17126``, a 2.4 mm net from a
  load-repair buffer in the west shoulder to one gate in the north strip; the ECO partition
  passes.
- Scan flush passes on both ECO levels; idle power 9.91% (clock roots and always-on gates
  6.69%).

Layout of commit 6ea5090
------------------------

Both levels were built on 2026-12-23 on the RTL of 5b1a57d: the partition with the scripts of
6fe1986, the top with those of 6ea5090 (03:44 to 04:01). The measurements below read the
sign-off runs of 03:14 (partition) and 04:03 (top) and ran from 04:24 (``make -k measure-flat
measure-em-top measure-scan power-final measure-eco``; ``make -k measure-scan measure-flat-ant
measure-em`` at 03:08 on the same partition). Current density of all four levels ran again at
05:53 on the same sign-off runs with the script of commit 8e67c1a, as ``make measure-em
measure-em-top measure-em-eco`` runs it; its figures are those below.

- Flat timing of both netlists with their SPEF passes: func slow setup +0.273 ns, func fast hold
  +0.085 ns; into the partitions +0.416 / +0.344 ns, out of them +0.735 / +0.198 ns (setup at
  slow, hold at fast). The partition alone reads as its sign-off (setup +0.998 ns).
- Clock arrival at the slow corner: the top's 5,566 registers from 2.654 to 3.922 ns (spread
  1.267 ns, over the target of 1.0 ns), mean 2.905 ns; the partitions' register means 2.751,
  2.714, 3.044 and 3.029 ns. At the fast corner the spread is 0.739 ns and the partitions' means
  lie within 0.131 ns of the top's 1.330 ns.
- Scan flush: the partition's 2 chains of 663 flip-flops and the top's 8 chains (1,357 to 1,359
  flip-flops through the partitions) pass.
- Current density: the top fails at 1.002 of the bound on the clock net ``clknet_0__00544_``
  (Metal1 at its driver, 0.160 mA); its supply grid is at most 0.118 of the limit. The partition
  passes: the supply grid at most 0.139 of the limit (a Metal1 rail, 0.061 mA), the standard
  cells' VSS pin fingers 0.083 (0.022 mA on 0.26 um, 0.679 mA of the VSS current runs on them),
  the signal bound 0.403. On both levels every segment of the drop analysis lies on a shape of
  its net.
- Power at the typical corner on the bench's idle and workload runs over the final netlists:
  idle 6.437 mW against 58.994 mW at full load, 10.91% (limit 15%); clock roots and always-on
  gates 7.81% (budget 8.5%).
- The ECO levels (``make measure-eco``): flat timing passes (setup +0.219 ns, hold +0.069 ns),
  the scan flush passes on both, idle power is 10.92% of full load (clock roots and always-on
  gates 7.82%); current density passes on the ECO partition with the partition's figures, and
  the ECO top fails at 1.006 of the bound on the same clock net, its supply grid at most 0.119 of
  the limit.

Layout of commit 8bdce55
------------------------

Both levels were rebuilt on 2026-12-21 and 22 in a build folder of their own: the partition
with the scripts of c4a9a51 (its layout byte for byte the earlier one, its views now timed as
the sign-off times it), the top to its routed ECO stage from 23:36 and again from 02:22 with the
scripts of 8bdce55. The measurements below read the sign-off runs of 23:42 (partition) and 02:50
(top) and ran from 03:11 to 03:30 (``make -k measure-flat-ant measure-flat measure-scan
measure-em measure-em-top power-final``), beside the drc run of ``runs/prach_top/signoff.txt``
until 03:24.

======================  ==============================  ==============================================  =======
Script (target)         Build                           Figures                                         Verdict
======================  ==============================  ==============================================  =======
``flat_timing.py``      partition alone against its     every figure equal to the sign-off's (0.0 ps)   PASS
(``measure-flat-ant``)  sign-off of 23:42               in both modes at three corners
``flat_timing.py``      flat top with the four          func slow: setup +0.043 ns, hold +0.311 ns;     PASS
(``measure-flat``)      partitions                      fast: +2.199 / +0.090 ns; into the partitions
                                                        hold +0.166 ns, out of them +0.186 ns (fast).
                                                        shift: +15.250 / +0.311 (slow), +16.862 /
                                                        +0.090 ns (fast). The top's sign-off reads
                                                        setup +0.041 ns through the views
``scan_flush.py``       final netlists of both levels   8 chains of the top, 2 of the partition, each   PASS
(``measure-scan``)                                      flushed end to end
``em_check.py``         partition                       grid and signals within their limits (signal    PASS
(``measure-em``)                                        bound 0.456)
``em_check.py``         top, drop of the run of 02:50   grid 0.281 of the limit; signal bound 1.324 on  FAIL
(``measure-em-top``)                                    the clock tree net ``clknet_4_1__f_clk``
                                                        (0.614 pF at slow); the largest signal net
                                                        0.431 pF
``power.tcl``           final netlists, typical SPEF    idle / full load 10.97%; clock roots and        PASS
(``power-final``)                                       always-on gates 7.89% (budget 8.5%)
======================  ==============================  ==============================================  =======

Clock insertion delay at the top's registers and each partition's (func, flat, earliest early
to latest late arrival):

=======  ========================  ==================  ==================================
Corner   Top's registers           Partitions' means   Against the targets
=======  ========================  ==================  ==================================
slow     3.585 to 4.295 ns, mean   3.782, 4.039,       spread 0.710 ns (at most 1.0); the
         3.927                     3.587, 3.631        means 0.145 before, 0.112 after,
                                                       0.340 and 0.296 before the top's:
                                                       ``u_ant2`` misses the 0.3 ns target
fast     1.636 to 2.109 ns, mean   1.772, 1.986,       spread 0.473 ns; the means within
         1.860                     1.709, 1.734        0.151 ns of the top's
=======  ========================  ==================  ==================================

Measurements of the ECO levels (``make -k measure-eco`` from 03:58, on the sign-off runs of
23:50 for the ECO partition and 03:48 for the ECO top):

======================  ==============================  ==============================================  =======
Script (target)         Build                           Figures                                         Verdict
======================  ==============================  ==============================================  =======
``flat_timing.py``      ECO partition alone against     every figure equal to the sign-off's (0.0 ps)   PASS
(``measure-flat-eco``)  its sign-off
``flat_timing.py``      flat ECO top with the four ECO  func slow: setup +0.069 ns, hold +0.304 ns;     PASS
(``measure-flat-eco``)  partitions                      fast: +2.200 / +0.090 ns; into the partitions
                                                        hold +0.163 ns, out of them +0.187 ns (fast)
``em_check.py``         ECO partition                   signal bound 0.456, grid 0.135                  PASS
(``measure-em-eco``)
``em_check.py``         ECO top                         grid 0.281; signal bound 1.325 on the same      FAIL
(``measure-em-eco``)                                    clock tree net as the frozen top
``scan_flush.py``       ECO netlists                    the partition's two chains flush (663           FAIL
(``measure-scan-eco``)                                  flip-flops each), but its new register
                                                        ``u_energy.held`` is on no chain; the top's
                                                        eight chains trace (3,881 flip-flops, the 16
                                                        new ones included), and the flush of the whole
                                                        stops at the partition's fault
``power.tcl``           ECO netlists, patched bench     idle / full load 10.99%; clock roots and        PASS
                                                        always-on gates 7.90% (budget 8.5%)
(``power-eco``)
======================  ==============================  ==============================================  =======

The clocks of the ECO top: the top's registers spread over 0.716 ns at slow; ``u_ant2``'s mean
lies 0.342 ns before the top's (0.3 ns target), as on the frozen top.

Layout of commit 10ed455
------------------------

The top was rebuilt on 2026-12-21 with its new clock tree and output load bound (commit
10ed455; the partition's layout is unchanged). Its whole sign-off run started at 19:48
(``build/signoff/prach_top.full``), and the measurements below read that run's netlist and
SPEF once it had written them. They ran while the sign-off run was in its checks before the
decks, one at a time, with the machine's memory at 2 to 6 GB of 47 and no swap in use:
``make measure-flat`` (19:57), ``make -k measure-scan power-final`` (20:01 to 20:27),
``make measure-em`` and ``make measure-flat-ant`` (20:31), the typical corner of the flat top
(``flat_timing.py --corners typical --out build/measure/flat_top_typical``, 20:33), and the
power script again at 20:29 with the group budgets derived afresh in the specification. The
whole run was stopped at 22:52 before it wrote the drop of VSS, so the top's current density
was measured on an ``--only ir`` run of 22:53 alone (``build/signoff/prach_top.ir``, ir passed
in 228 s), with ``em_check.py`` as ``make measure-em-top`` runs it: grid 0.362 of the limit
(PASS), signal bound 1.006 at the driver of ``net12764`` (FAIL), a drive-4 repair buffer whose
wire holds 0.441 pF at nominal, 1.302 on one net on 68946d8.

======================  ==============================  ==============================================  =======
Script (target)         Build                           Figures                                         Verdict
======================  ==============================  ==============================================  =======
``flat_timing.py``      partition alone against its     every figure equal to the sign-off's (0.0 ps)   PASS
(``measure-flat-ant``)  sign-off of 18:42               in both modes at three corners
``flat_timing.py``      flat top with the four          func slow: setup -0.016 ns, hold +0.336 ns;     FAIL
(``measure-flat``)      partitions                      typical: +1.474 / +0.188 ns; fast: +2.158 /
                                                        +0.092 ns. shift: +15.478 / +0.336 (slow),
                                                        +16.508 / +0.188 (typical), +17.108 / +0.092
                                                        ns (fast)
``scan_flush.py``       final netlists of both levels   8 chains of the top, 2 of the partition, each   PASS
(``measure-scan``)                                      flushed end to end
``em_check.py``         partition                       grid and signals within their limits            PASS
(``measure-em``)
``power.tcl``           final netlists, typical SPEF    idle / full load 11.11%; clock roots and        PASS
(``power-final``)                                       always-on gates 8.00% (budget 8.5%)
======================  ==============================  ==============================================  =======

Clock insertion delay at the top's registers and each partition's (func, flat, earliest early
to latest late arrival):

=======  ========================  ==================  ==================================
Corner   Top's registers           Partitions' means   Against the targets
=======  ========================  ==================  ==================================
slow     3.132 to 3.946 ns, mean   3.374, 3.631,       spread 0.813 ns (at most 1.0); the
         3.390                     3.334, 3.469 ns     means -0.056 to +0.241 ns off the
                                                       top's (at most 0.3)
fast     1.378 to 1.791 ns, mean   1.560, 1.739,       spread 0.414 ns; means -0.065 to
         1.551                     1.486, 1.596 ns     +0.188 ns off
=======  ========================  ==================  ==================================

On the layout of 68946d8 the top's registers spread over 1.937 ns at the slow corner (2.229 to
4.166) and the partitions' means lay +0.154 to +0.689 ns after the top's.

The flat miss is one path from partition ``u_ant3``'s ``u_ingest.det_valid`` to the enable of
the gate's control clock gate (``u_gate.u_gate_control``), a clock gating check. Three things
bound it: the gate's clock pin sees the edge 0.58 ns before the top's mean register arrival,
as every clock gate stands above its own subtree; the partition launches 0.08 ns after the
top's mean; and a drive-1 repair buffer on the wire from the south-east partition to the north
strip takes 1.49 ns. The top's sign-off reads this path at +0.086 ns through the partition's
timing view, 0.10 ns better than flat timing. One difference between the two readings is that
the partition's views are written on its nominal wires at every corner, where the sign-off and
flat timing scale capacitance by 1.12 at the slow corner; how much of the 0.10 ns it makes has
not been measured.

Layout of commit 68946d8
------------------------

The sections below hold the measurements of the earlier layout.

Inputs
------

- Partition: its sign-off run ``build/signoff/prach_ant.full`` of 23:44 (SIGNOFF PASS on the
  RTL of 423d2b4 and the same GDS): netlist and DEF (``layout/``), the SPEF of each corner,
  the current files (``ir/``) and the worst slacks (``timing/``).
- Top: its sign-off run ``build/signoff/prach_top.full`` on the layout of 68946d8 (the scan
  flush from the run started at 00:23, flat timing and power from the run started at 01:40;
  both write the same netlist and SPEFs at their start): its netlist (``layout/final.v``), the
  SPEF of each corner and, for current density, its drop analysis (``ir/``).

Results
-------

======================  ==============================  ==============================================  =======
Script (target)         Build                           Figures                                         Verdict
======================  ==============================  ==============================================  =======
``flat_timing.py``      partition alone against its     setup at slow / typical / fast (func):          PASS
(``measure-flat-ant``)  sign-off, func and shift,       1.018 / 3.201 / 3.922 ns; hold 0.402 /
                        three corners                   0.241 / 0.135 ns. Every figure equals the
                                                        sign-off's (0.0 ps) in both modes
``flat_timing.py``      flat top with the four          func slow: setup +0.048 ns, hold +0.258 ns;     PASS
(``measure-flat``)      partitions, each with its own   func fast: setup +2.456 ns, hold +0.006 ns.
                        netlist and SPEF, func and      Paths into a partition: setup +0.315 ns
                        shift, slow and fast            (slow), hold +0.006 ns (fast). Out of a
                                                        partition: setup +0.048 ns (slow), hold
                                                        +0.463 ns (fast). Shift: setup +15.4 ns,
                                                        hold as func. 0% of the loaded drivers
                                                        unannotated. The port budgets count from
                                                        the same register as in the top's sign-off
``scan_flush.py``       partition ``final.v``           2 chains of 663 flip-flops, 100 bits checked    PASS
(``measure-scan``)                                      on each, 0 wrong
``scan_flush.py``       top ``final.v`` with four       8 chains: 7 of 1,147 and 1 of 1,140             PASS
(``measure-scan``)      copies of the partition's       flip-flops (top flip-flops, then a partition
                        ``final.v``                     chain of 663), 100 to 107 bits checked on
                                                        each, 0 wrong
``em_check.py``         partition DEF and its sign-off  supply grid, worst ratio: Metal1 rail 0.135     PASS
(``measure-em``)        drop analysis (typical power)   (0.059 mA on 0.44 um), vias 0.034 (5 cuts),
                                                        TopVia1 0.024, Metal4 (SRAM pins) 0.010;
                                                        signal bound: Metal1 0.456, Metal2-5 and
                                                        Via1-4 0.182
``em_check.py``         top DEF, the drop analysis of   supply grid, worst ratio: Metal1 rail 0.299     FAIL
(``measure-em-top``     the top's ``ir`` run of 09:22   (0.132 mA on 0.44 um, beside the west SRAM),
as a command line,      (typical power), the slow       vias 0.044 (5 cuts), TopVia2 0.009;
script of 26a1dbc)      SPEF of the whole run of 07:10  TopMetal2 carries no current, as its straps
                                                        are the analysis's ideal sources. 0.77% and
                                                        0.73% of the current on no shape. Signal
                                                        bound: Metal1 1.302 on ``net2301``, over
                                                        the limit; Metal2-5 and Via1-4 0.521. Not
                                                        judged, nets outside the clock tree at one
                                                        transition a cycle: worst Metal1 0.870 on
                                                        the clock leaf ``clknet_leaf_2_clk``
``antenna_strict.py``   each level's merged GDS         partition: 0 markers; top (with the four        PASS
(``measure-antenna``)   (``final.gds``), the kit's      partitions' layouts merged): 0 markers, on
                        antenna deck without credit     every layer's single and cumulative ratio
                        for a diode that only a higher
                        metal joins
``power.tcl``           final netlists of both levels   idle 6.211 mW against full load 57.298 mW of    PASS
(``power-final``)       with the sign-off's typical     standard-cell power: 10.84% (limit 15%).
                        SPEF, activity from the         Activity on 100.0% of the driven register,
                        bench's ``idle`` and            clock gate and input outputs in both runs.
                        ``workload`` runs               Clock roots and always-on gates 7.69% of
                                                        full load (budget 3%), bin ports and
                                                        ingest 2.75% (4%), all other groups within
                                                        budget
clock groups            from ``flat_timing.tcl``,       flat top, slow: top registers 2.229 to 4.166    report
(in every timing        func mode                       ns (mean 2.555), partitions' registers 2.525
session)                                                to 3.488 (means 2.709 to 3.244), top SRAMs
                                                        3.02 to 3.35, partitions' SRAMs 1.86 to 2.70.
                                                        Fast: top registers 0.981 to 1.725 (mean
                                                        1.114), partitions 1.224 to 1.710
======================  ==============================  ==============================================  =======

Clock spreads are between the earliest early and the latest late arrival in a group, derates
included; ``skew.rpt`` beside each session's reports holds the timer's own skew and latency.
The top's latest registers (4.17 ns at the slow corner) are those behind the gate's send clock gate, whose one
drive-1 output carries 0.31 pF to the root of its branch; that branch's registers sit 1.6 ns
after the mean. The sign-off's port-skew check passes, as none of them is on a port path.

Shown failing on bad input
--------------------------

- ``flat_timing.py``: a missing SPEF (``missing file``, exit 1); a SPEF with every tenth net
  removed (10.00% of the drivers lack parasitics, exit 1); an earlier top snapshot (negative
  setup); a copy of the partition's SDC without the line that sources the sign-off's helpers
  (``expected one line 'source /opt/signoff/sdc.tcl', found 0``, exit 1).
- ``scan_flush.py``: a copy of the partition's netlist with two scan inputs swapped within one
  chain (157 flip-flops cut off into a loop, exit 1), and with two swapped between the chains
  (58 of 100 bits wrong on each chain, exit 1).
- ``antenna_strict.py``: ``tests/cases/antenna_plate.py``'s GDS, one inverter whose input
  carries a Metal1 plate of 200 um2 (14 markers, Metal1 to TopMetal2 cumulative, exit 1).
- ``em_check.py``: the drop analysis's currents times 20 (Metal1 rail at 2.70 of its limit,
  exit 1).
- ``power.tcl``: the final netlists with a limit of 10% (``idle power is 10.84% of full load,
  above 10%``, exit 1); before commit 735e6c6 its activity check failed on the final netlists,
  which counted outputs that drive no net (50.9% covered).

Known differences and what was not run
--------------------------------------

- Flat timing runs in OpenSTA since commit 735e6c6. Before that it ran in the layout tool,
  whose version of the sign-off's ``at_mean_arrival`` helper chose another reference register
  for the port budgets: the partition alone then differed from its sign-off by 12 to 26 ps in
  hold, and the flat top failed hold at its output ports (-0.146 ns) against a reference that
  took in the partitions' later registers. The flat session now reads each SDC with the SRAMs'
  and partitions' clock pins left out of the helpers' register list, as the level's sign-off
  leaves out the blocks it knows, and chooses the sign-off's register at every corner
  (``reference`` in each session's ``result.txt``).
- ``power.tcl`` requires activity on 98% of the register, clock gate and input outputs that
  drive a net. The scan flip-flops' inverted outputs and the spare flip-flops' outputs drive
  none and are left out.
- The clock roots and always-on gates take 7.69% of full load in idle against their 3%
  budget in the specification; the total stays within 15%. The script reports the group as
  over budget and judges only the total.
- The top's current density ran as ``make measure-em-top`` does, with ``--ir`` taken from the
  run of the ``ir`` check alone (``build/signoff/prach_top.mutir/ir``), since the whole run
  did not end (``runs/prach_top/implementation.rst``)::

      python3 scripts/measure/em_check.py --def build/signoff/prach_top.full/layout/final.def \
        --ir build/signoff/prach_top.mutir/ir \
        --spef build/signoff/prach_top.full/parasitics/slow_1p08V_125C.spef \
        --lib build/prach_ant/abstract/prach_ant_slow.lib \
        --macro-lef build/prach_ant/abstract/prach_ant.lef --out build/measure/em_top

  Its first run failed on 15% of the current that it could not place: the top's two SRAMs
  stand turned (W and E), which the script did not turn, and the solver's two nodes of a
  TopVia2 lie on the centres of the wires that it joins, up to 4 um from the via. Commit
  e20da7c turns all eight orientations and looks for a via round the middle of its nodes; the
  partition's figures did not change.
- The top's signal bound fails on ``net2301``: it carries bit 3 of antenna 1's bin data from
  a 16-drive inverter in the north strip at the west edge to a hold buffer beside the pins of
  ``u_ant1`` at its east end (the mirrored partition has its bin pins there), 2 mm away; it
  holds 0.576 pF in the slow SPEF, and its Metal1 pin wire of 0.16 um would be at 1.30 of the
  DC limit if the net switched twice every cycle. It is a data net behind a register and
  buffers only, so it switches at most once a cycle, which is 0.65 of the limit; in the
  bench's ``workload`` run the port ``bin1_data[3]`` switched 1,724 times in 39,930 cycles.
  The script judges the bound, and fails. Since commit 26a1dbc it also reports, without judging it,
  each layer's worst with the nets outside the clock tree at one transition a cycle, which a
  net behind a register and buffers only cannot exceed: there the worst is a clock leaf net
  at 0.870 on Metal1 (top) and the SRAMs' clock at 0.350 (partition), and ``net2301``
  would read 0.651, half its bound.
- Current density uses the sign-off's drop analysis at its power corner (typical), not the
  fast corner's currents. Signal wires get a bound (every net switching twice a cycle at
  120 MHz and 1.32 V), not a per-segment analysis; the LEF gives no ACCURRENTDENSITY.
- The scan flush runs in two states (Verilator) from a random start; it shows the chains
  shift, not that a captured value is correct.
