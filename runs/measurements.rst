Measurements beside the sign-off
================================

The project's own measurements of what the sign-off does not judge: flat timing across the
two levels, the scan chain flush, current density, clock insertion delay per level and the
idle power ratio. Every script exits non-zero on a fault. All runs below were made between
2026-12-20 23:58 and 2026-12-21 00:48, on the layouts of commit 68946d8 (the partition's
layout is unchanged since 5c8922e), by the ``make`` targets named.

Inputs
------

- Partition: its sign-off run ``build/signoff/prach_ant.full`` of 23:44 (SIGNOFF PASS on the
  RTL of 423d2b4 and the same GDS): netlist and DEF (``layout/``), the SPEF of each corner,
  the current files (``ir/``) and the worst slacks (``timing/``).
- Top: its sign-off run ``build/signoff/prach_top.full`` started at 00:23 on the layout of
  68946d8: its netlist (``layout/final.v``) and the SPEF of each corner, which the sign-off
  writes at the start of the run. The top's current density needs that run's drop analysis
  (``ir/``), which had not been written when these were taken.

Results
-------

=====================  ==============================  ==============================================  =======
Script (target)        Build                           Figures                                         Verdict
=====================  ==============================  ==============================================  =======
``flat_timing.py``     partition alone against its     setup at slow / typical / fast (func):          FAIL
(``measure-flat-ant``) sign-off, func and shift,       1.018 / 3.202 / 3.924 ns, within 1.3 ps of the
                       three corners                   sign-off at every corner and mode. Hold at
                                                       slow 0.402 ns (-0.1 ps); at fast 0.123 ns
                                                       (-12 ps), at typical 0.217 ns (-24 ps), shift
                                                       alike: see below
``flat_timing.py``     flat top with the four          func slow: setup +0.034 ns, hold -0.057 ns;     FAIL
(``measure-flat``)     partitions, each with its own   func fast: setup +2.263 ns, hold -0.146 ns.
                       netlist and SPEF, func and      Paths into a partition: setup +0.084 ns
                       shift, slow and fast            (slow), hold +0.006 ns (fast). Out of a
                                                       partition: setup +0.034 ns, hold +0.464 ns.
                                                       Shift: setup +15.2 ns, hold as func. The
                                                       failing hold paths are the top's output
                                                       ports (``rpt_data``): see below. 0% of the
                                                       loaded drivers unannotated
``scan_flush.py``      partition ``final.v``           2 chains of 663 flip-flops, 100 bits checked    PASS
(``measure-scan``)                                     on each, 0 wrong
``scan_flush.py``      top ``final.v`` with four       8 chains: 7 of 1,147 and 1 of 1,140             PASS
(``measure-scan``)     copies of the partition's       flip-flops (top flip-flops, then a partition
                       ``final.v``                     chain of 663), 100 to 107 bits checked on
                                                       each, 0 wrong
``em_check.py``        partition DEF and its sign-off  supply grid, worst ratio: Metal1 rail 0.135     PASS
(``measure-em``)       drop analysis (typical power)   (0.059 mA on 0.44 um), vias 0.034 (5 cuts),
                                                       TopVia1 0.024, Metal4 (SRAM pins) 0.010;
                                                       signal bound: Metal1 0.456, Metal2-5 and
                                                       Via1-4 0.182
``power.tcl``          final netlists of both levels   idle 6.211 mW against full load 57.298 mW of    FAIL
(``power-final``)      with the sign-off's typical     standard-cell power: 10.84% (limit 15%).
                       SPEF, activity from the         Clock roots and always-on gates 7.69% of full
                       bench's ``idle`` and            load (budget 3%), bin ports and ingest 2.75%
                       ``workload`` runs               (4%), all other groups within budget. The
                                                       script fails its own activity check: see
                                                       below
clock groups           from ``flat_timing.tcl``,       flat top, slow: top registers 2.229 to 4.167    report
(in every timing       func mode                       ns (mean 2.555), partitions' registers 2.525
session)                                               to 3.488 (means 2.709 to 3.244), top SRAMs
                                                       3.02 to 3.35, partitions' SRAMs 1.86 to 2.70.
                                                       Fast: top registers 0.982 to 1.725 (mean
                                                       1.114), partitions 1.224 to 1.710
=====================  ==============================  ==============================================  =======

Clock spreads are between the earliest early and the latest late arrival in a group, derates
included; ``skew.rpt`` beside each session's reports holds the timer's own skew and latency.
The top's latest registers (4.17 ns) are those behind the gate's send clock gate, whose one
drive-1 output carries 0.31 pF to the root of its branch; that branch's registers sit 1.6 ns
after the mean. The sign-off's port-skew check passes, as none of them is on a port path.

Shown failing on bad input
--------------------------

- ``flat_timing.py``: a missing SPEF (``missing file``, exit 1); a SPEF with every tenth net
  removed (10.00% of the drivers lack parasitics, exit 1); an earlier top snapshot (negative
  setup).
- ``scan_flush.py``: a copy of the partition's netlist with two scan inputs swapped within one
  chain (157 flip-flops cut off into a loop, exit 1), and with two swapped between the chains
  (58 of 100 bits wrong on each chain, exit 1).
- ``em_check.py``: the drop analysis's currents times 20 (Metal1 rail at 2.70 of its limit,
  exit 1).
- ``power.tcl``: the final netlists, on which its activity check fails (below).

Known differences and what was not run
--------------------------------------

- Hold of the partition alone differs from the sign-off's by 12 to 16 ps at the fast corner
  and 24 to 26 ps at the typical one. The worst hold there is an output port path
  (``pwr_index[5]``); register-to-register hold and all setup agree within 1.3 ps. The port
  budgets count from a register chosen by ``at_mean_arrival``, and the router's version of that
  helper picks another register than the sign-off's OpenROAD session does. The tolerance of
  5 ps stands, so the script reports these as FAIL.
- In the flat run the top's SDC takes its mean clock arrival over the partitions' registers
  too, which are later than the top's own, and so moves the top's port budgets against its
  own sign-off: the flat hold misses (-0.057 ns slow, -0.146 ns fast) are on the report port
  ``rpt_data`` against that later reference. Hold on paths into and out of the partitions,
  which the flat run alone can judge, is met (+0.006 and +0.464 ns at the fast corner).
- ``power.tcl`` requires activity on 98% of register, clock gate and input outputs. In the
  final netlists every flip-flop is a scan flip-flop with an inverted output that drives no
  net, and the spare flip-flops drive none either; these get no activity, so only 50.9% are
  covered and the script fails, although every driven net is annotated (81,754 of 81,754 cell
  pins, by the activity script). A change that left out undriven outputs was tried and did
  not take effect in the timer (the check still counted them); it was not kept.
- The top's current density: not run (the sign-off's drop analysis of the top was not yet
  written).
- Current density uses the sign-off's drop analysis at its power corner (typical), not the
  fast corner's currents. Signal wires get a bound (every net switching twice a cycle at
  120 MHz and 1.32 V), not a per-segment analysis; the LEF gives no ACCURRENTDENSITY.
- The scan flush runs in two states (Verilator) from a random start; it shows the chains
  shift, not that a captured value is correct.
