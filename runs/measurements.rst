Measurements beside the sign-off
================================

The project's own measurements of what the sign-off does not judge: flat timing across the
two levels, the scan chain flush, current density, and clock insertion delay per level. Every
script exits non-zero on a fault. All runs were made on 2026-12-20 at commit ``a40684e``, with a
working tree that had changes (the top's flow under ``flow/top/`` and ``tools/flow.mk`` were
being edited by others; ``scripts/measure/`` was not yet committed).

Inputs
------

- Partition: the sign-off run ``build/signoff/prach_ant.full`` that ended at 15:56 (SIGNOFF
  PASS), copied to ``build/measure/ant_signoff``: its netlist and DEF (``layout/``), its SPEF of
  each corner, its current files (``ir/``) and its worst slacks (``timing/``).
- Top: no sign-off run of the top exists yet, and its flow was routing again while these ran.
  The top's earlier routed database (``build/prach_top/final``, written at 15:29, before the
  route now in progress) was copied to ``build/measure/top_snapshot``; its wires were extracted
  with ``scripts/measure/extract_top.tcl`` (the sign-off's rules file and cut resistances) into
  a nominal SPEF that ``flat_timing.py`` scales by 1.12 (slow) and 0.88 (fast), as the sign-off
  does. These top figures describe that snapshot, not a signed-off top.

Results
-------

=====================  ==============================  ==============================================  =======
Script                 Build                           Figures                                         Verdict
=====================  ==============================  ==============================================  =======
``flat_timing.py``     partition alone against its     setup at slow / typical / fast (func):          FAIL
                       sign-off, func and shift,       1.018 / 3.202 / 3.924 ns, within 1.3 ps of the
                       three corners                   sign-off at every corner and mode. Hold at
                                                       slow 0.402 ns (-0.1 ps); at fast 0.123 ns
                                                       (-12 ps), at typical 0.217 ns (-24 ps), shift
                                                       alike: see below
``flat_timing.py``     flat top (snapshot) with four   func slow: setup -1.152 ns, hold 0.215 ns;      FAIL
                       partitions, func and shift,     func fast: setup 2.479 ns, hold 0.041 ns.
                       slow and fast                   Paths into a partition: setup -0.399 ns (top
                                                       ``u_gate.go_uinv[5]`` to ``u_ant3``), hold
                                                       0.342 ns (fast). Out of a partition: setup
                                                       1.300 ns, hold 0.260 ns. Shift: no negative
                                                       slack. 0 of the loaded drivers unannotated
``scan_flush.py``      partition ``final.v``           2 chains of 663 flip-flops (1,326 clocked       PASS
                                                       scan flip-flops, 10 spares with a tied clock
                                                       left out), 100 bits checked on each
``scan_flush.py``      top snapshot ``final.v`` with   8 chains: 7 of 1,173 and 1 of 1,171 flip-flops  PASS
                       four copies of the partition    (4,078 top flip-flops, then a partition
                                                       chain of 663); 2 min 46 s with the build
``em_check.py``        partition DEF and its sign-off  supply grid, worst ratio: Metal1 rail 0.135     PASS
                       drop analysis (typical power)   (0.059 mA on 0.44 um), vias 0.034 (5 cuts),
                                                       TopVia1 0.024, Metal4 (SRAM pins) 0.010;
                                                       signal bound: Metal1 0.456, Metal2-5 and
                                                       Via1-4 0.182; 0.01% (VDD) and 0.96% (VSS) of
                                                       the segment current on no DEF shape
clock groups           from ``flat_timing.tcl``,       partition alone, registers: slow 1.291 to       report
(in every timing       func mode                       1.561 ns (mean 1.410), fast 0.530 to 0.632
session)                                               (mean 0.583); its SRAMs 0.63 to 0.77 (slow).
                                                       Flat top, slow: top registers 2.250 to
                                                       3.110 (mean 2.646), partitions' registers
                                                       2.108 to 2.633 (means 2.269 to 2.431), top
                                                       SRAMs 2.43 to 2.74. Fast: top 0.903 to 1.247,
                                                       partitions 0.893 to 1.094
=====================  ==============================  ==============================================  =======

Clock spreads are between the earliest early and the latest late arrival in a group, derates
included; ``skew.rpt`` beside each session's reports holds the timer's own skew and latency.

Shown failing on bad input
--------------------------

- ``flat_timing.py``: a missing SPEF (``missing file``, exit 1); a SPEF with every tenth net
  removed (10.00% of the drivers lack parasitics, exit 1); the top snapshot (negative setup).
- ``scan_flush.py``: a copy of the partition's netlist under ``build/measure/bad/`` with two
  scan inputs swapped within one chain (157 flip-flops cut off into a loop, exit 1), and with
  two swapped between the chains (each chain ends at the other's output; the simulation
  finds 58 of 100 bits wrong on each chain, exit 1).
- ``em_check.py``: the drop analysis's currents times 20 (Metal1 rail at 2.70 of its limit,
  exit 1).

Known differences and what was not run
--------------------------------------

- Hold of the partition alone differs from the sign-off's by 12 to 16 ps at the fast corner
  and 24 to 26 ps at the typical one. The worst hold there is an output port path
  (``pwr_index[5]``); register-to-register hold and all setup agree within 1.3 ps. The port
  budgets count from a register chosen by ``at_mean_arrival``, and the router's version of that
  helper picks another register than the sign-off's OpenROAD session does. OpenSTA's own
  ``sta``, which would use the same version, crashed on the script (segmentation fault) and was
  not pursued. The tolerance of 5 ps stands, so the script reports these as FAIL.
- In the flat run the top's SDC takes its mean clock arrival over the partitions' registers too,
  which moves the top's port budgets against its own sign-off.
- Flat timing with the top's signed-off parasitics, the top's current density and the top's
  clock figures on its final route: not run; the top has no sign-off run and was being routed.
- Current density uses the sign-off's drop analysis at its power corner (typical), not the
  fast corner's currents. Signal wires get a bound (every net switching twice a cycle at
  120 MHz and 1.32 V), not a per-segment analysis; the LEF gives no ACCURRENTDENSITY.
- The scan flush runs in two states (Verilator) from a random start; it shows the chains
  shift, not that a captured value is correct.
