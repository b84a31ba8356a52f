Top prach_top: the per-occasion floor as an ECO
===============================================

The decoder's part of the change of the specification's section "Per-occasion energy floor
(late change)" was made on the routed top of commit 10ed455 by ``flow/top/eco_change.tcl``
(``make eco-top-change``, 2026-12-21 19:43 to 19:48). The top has no spare cells, so the change's
cells are new.

What the script does
--------------------

- Synthesis of the patched top (partitions as boxes) gives the new registers
  ``u_desc.floor_code[15:0]``, their clock gate ``u_desc.u_gate_floor`` and the fan-in cones of
  both. ``scripts/eco/cone_patch.py`` lists them (163 cells) with each input named as a net of the
  cone, a register of the frozen top or a port.
- The ECO stage creates them in the routed database, the registers as the design's scan
  flip-flop outside the chains (scan input from their own output). The gate takes the clock and
  test enable of the decoder's payload gate, and drives two drive-8 buffers of eight registers
  each.
- The record floor inputs (24 loads of the static floor registers, through their buffers) move
  to ``floor_code``. The scan chain's links from those registers stay.
- The new cells start at the mean place of the frozen cells that they connect to and are
  legalized with every frozen cell locked. The decoder's rows are full, so 20 of them stand up
  to 160 um away.
- Repair then sizes and buffers only the new cells, with every frozen cell kept from it. A
  first trial without that repair read setup at -1.998 ns at the slow corner, on drive-1 gates
  of the cone driving up to 0.1 pF.
- 269 nets were routed again from incremental global routes, then fill, the DEF and the GDS with
  the ECO partition's layout merged.

Results
-------

=====================================  =============================  ============================
Figure                                 Frozen top (ECO stage timing)  After the ECO
=====================================  =============================  ============================
router violations, antenna faults      0, 0                           0, 0
instances added, removed, moved,       --                             181, 0, 0, 0 (0.74% of
resized (``count_changes.py``)                                        24,352; no bound at the top)
setup, func, slow / typical / fast     +0.075 / +1.434 / +2.137 ns    +0.010 / +1.412 / +2.119 ns
hold, func, slow / typical / fast      +0.336 / +0.188 / +0.092 ns    +0.337 / +0.188 / +0.092 ns
setup, shift, slow                     +15.478 ns                     +15.474 ns
=====================================  =============================  ============================

The timing is the ECO stage's own (``flow/common/stage_timing.tcl``), which on the frozen top of
6d55296 equalled the sign-off's to 0.0 ps. The worst setup path after the ECO is a frozen one,
from ``u_table.gate[2]`` to ``u_gate.g_decision[3].decision_tag[6]``, 65 ps slower than before:
the router moved neighbouring wires while it routed the change's nets.

Not done
--------

- The top ECO's sign-off (``signoff/prach_top_eco.toml``, with its ``[frozen]`` table) has not
  been run. Its decks need a session of their own, as the frozen top's do.
- No equivalence check of the top's ECO netlist with the patched RTL has been run; the sign-off's
  ``equiv`` and ``rtl`` checks will make it.
- Flat timing, EM, IR and the idle power ratio of the ECO levels have not been measured.
