Antenna partition: the per-occasion floor as an ECO
===================================================

The change of the specification's section "Per-occasion energy floor (late change)" was made
on the signed-off partition's routed database by ``flow/ant/eco.tcl`` (``make eco-ant``), with
the spare cells that the placement stage had left near the detector (``flow/ant/spares.tcl``).
The patched RTL and bench are made by ``make eco-src`` from ``eco/rtl.patch`` and
``eco/tb.patch``; ``rtl/`` and ``tb/`` stay frozen, and ``make final-ant`` still builds the
frozen partition.

What the script does
--------------------

The routed netlist holds no net for the comparator's result: synthesis merged the comparison of
the burst energy with the floor into the next-state logic of ``u_energy.hit`` (a cone of 100
gates back to registers). The change is therefore made around that cone:

- Floor bits 15 and 14 reach the comparator through two new gates each, which clear both bits
  where the top marks an occasion floor (``2'b11``). The cone's two loads of each bit move to
  them.
- ``go`` (a burst is measured at this edge) is the done register's next state AND
  ``energy_finish``; with ``go`` the hit's old next state is the comparator's result.
- The hit's new next state is its old one OR (``go`` AND ``on`` AND ``held``).
- ``held`` is a spare flip-flop on the hit's leaf clock and reset net, renamed
  ``u_energy.held$_SDFFE_PP0P_`` as synthesis names the patched register. It joins the hit's
  scan chain right behind the hit: its scan input is the hit's output, and the scan input that
  read the hit's output (``u_energy.energy[21]``'s) reads the held register's instead, so the
  chain grows by one register. (Until the ECO rebuilt on 2026-12-22 its scan input was its own
  output, which left it on no chain and failed the chain flush of the ECO levels.)

Fifteen spares were taken from groups 5 to 8 (four NOR2 and NAND2 of group 5, an inverter of
drive 4, a MUX2 and the flip-flop), nearest the hit register. No cell moved. The 34 touched nets
(33 before the held register joined the chain) were routed again from incremental global
routes.

Results
-------

=====================================  =================================  ====================
Check                                  Frozen partition                   After the ECO
=====================================  =================================  ====================
router violations, antenna faults      0, 0                               0, 0
instances added, removed, moved,       --                                 1, 1, 0, 0 (the
resized (``count_changes.py``)                                            renamed spare): 2 of
                                                                          14,403, 0.014%
spare cells rewired                    --                                 15
equivalence with the patched RTL       NOT-EQUIVALENT (``det_hit``        EQUIVALENT
(eqcheck, scan_en held at 0)           differs)                           
stage timing, func, slow setup /       +1.018 / +0.135 ns (sign-off)      +1.018 / +0.135 ns
fast hold                                                                 (``stage_timing.tcl``)
sign-off                               SIGNOFF PASS (run of 18:42,        SIGNOFF PASS (run of
                                       29 passed)                         2026-12-22 06:51, 30
                                                                          passed)
=====================================  =================================  ====================

Sign-off
--------

``signoff run signoff/prach_ant_eco.toml --record --out build/signoff/prach_ant_eco.full``
(2026-12-22 06:51 on the ECO with the held register in the chain, ``runs/prach_ant/eco_signoff.txt``;
before it 2026-12-21 19:22 and 23:50): SIGNOFF PASS, 30 checks passed. The
configuration includes the same locked limits, the patched RTL (``designs/prach_ant_eco.json``),
the change's two bench runs (``floor``, ``hold``) beside the frozen twelve, and a ``[frozen]``
table that holds pins, their order, the outline and the placement to the frozen DEF. Its one
exception is the spare flip-flop renamed to ``u_energy.held``. Goals of its own bound cells
added, removed and moved at 288 each. Setup and hold are those of the frozen partition
(+1.018 / +0.135 ns). A first run of 19:07 without ``--record`` passed 30 checks and failed
``record``, since ``runs/signoff.csv`` had no row for the ECO level yet.

The ECO stage's own timing (``flow/common/stage_timing.tcl``) agrees with this sign-off to
0.0 ps in both modes at all three corners
(``scripts/measure/stage_agreement.py``, bound 5 ps).

Mutants: the sign-off's ``mutants`` check drew its sample over the whole patched partition and
passed. Its three survivors are those of the frozen design, in the ingest unit and the
transform's sequencer. The ten hand edits of the changed logic, run in the two-state build of
the patched bench, were each caught by ``floor`` or ``hold``.

Not done on this level: views of the ECO partition for the top. The top's ECO keeps the frozen
views, since the change lies behind registers and adds no port path; that rests on the ECO
stage's timing of the partition, not on new views.
