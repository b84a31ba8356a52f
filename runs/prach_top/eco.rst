Top prach_top: the per-occasion floor as an ECO
===============================================

The decoder's part of the change of the specification's section "Per-occasion energy floor
(late change)" was made on the routed top of commit 10ed455 by ``flow/top/eco_change.tcl``
(``make eco-top-change``, 2026-12-21 19:43 to 19:48). The top has no spare cells, so the change's
cells are new.

On the top of 84b1606
---------------------

The script ran on the routed top of 84b1606 on 2026-12-23 from 09:15 to 09:44 (its stage
``flow/top/eco_change.tcl`` called with the settings of ``make eco-top-change``; its stage
timing, change count and views by the commands of those targets), with the ECO partition of
07:25. It added 242 cells (0.80% of 30,290) and moved none; its detailed route took the whole
30 minutes of its first call, between 29 and 240 violations on TopMetal1, before a second call
after the antenna repair ended clean. The sign-off without the decks (run of 09:45,
``signoff run signoff/prach_top_eco.toml --only
function,logic,timing,project,placement,macros,grid,routing,antenna,power,ir,electrical,frozen,levels
--record -j 4 --out build/signoff/prach_top_eco.full``) passed 28 checks, among them frozen,
levels, goals (the same die, 5,666,208 um2), routing and electrical, and failed slack:

    fail setup/func/slow_1p08V_125C: -0.33958 ns (at least 0),
    u_search.capture0[34]$_DFF_P_/Q to u_search.u_candidate_gate.u_cell/GATE; 73 of 8651
    endpoints miss, by 8.291 ns in all

The frozen top's worst path at that corner was -0.047 ns (rst_n to u_ant2); the paths from the
west profile memory's capture registers to the search's candidate gate lost about 0.3 ns in
this ECO, whose route detoured around the TopMetal1 crowding. Not mended in the session; the
run stands as the record (pending row ``prach_top_eco:slack``). lvs alone (run of 09:45, 2,854 s)
passed 10 of 11 items and failed ``macro/prach_ant`` with one fault, a top wire touching a
north-row partition's inner Metal4 at (1092.48, 2100.84), one of the frozen top's three.

On the top of 8bdce55
---------------------

The same script, mended as below (commit 0177ab0), ran again on the routed top of the stage
scripts of 8bdce55 (``make eco-top-change``, 2026-12-22 03:39 to 03:45), with the ECO
partition's own views (``make eco-ant-views``). Three faults of the script showed on this
session's tops, and were mended first:

- The static floor's registers were found by the start of their names, and the tie cells beside
  a register's pins now take names that begin with it: the script stopped at a tie cell. It now
  takes flip-flops only.
- The new clock buffers and their nets had the same names (``eco_floor_clock_N``). The netlist
  then gave a wire and a cell one name, and the sign-off could read neither the netlist nor the
  two nets' parasitics (run of 01:02 on the first top of 6eef453). The nets are now
  ``eco_floor_leaf_N``.
- The script moved every load of a static floor register but the next flip-flop's scan input
  to the new register, and left the new registers outside the chains. Where a buffer carried
  both the scan successor and functional loads, the buffer moved, and the chain was cut: the
  flush of that ECO's netlist (02:57) found 135 of the top's flip-flops and the chains through
  ``u_ant1`` on no chain from a scan input. Now every load moves, and each new register takes
  its static register's output as its scan input: it joins the chain right after it. The flush
  of the new ECO's netlist traces all eight top chains (3,881 flip-flops, the 16 new ones
  included).

=====================================  =============================  ============================
Figure                                 Frozen top (sign-off, 02:50)   After the ECO (sign-off,
                                                                      03:48)
=====================================  =============================  ============================
checks passed without the decks        27, then ``electrical``        29, ``frozen`` included
router violations, antenna faults      0, 0                           0, 0
instances added, removed, moved,       --                             208, 0, 0, 0 (0.73% of
resized (``count_changes.py``)                                        28,444; no bound at the top)
frozen outline, pins, pin order,       --                             0 changes each
placement (sign-off ``frozen``)
setup, func, slow / typical / fast     +0.041 / +1.520 / +2.198 ns    +0.069 / +1.521 / +2.198 ns
hold, func, slow / typical / fast      +0.311 / +0.180 / +0.090 ns    +0.303 / +0.174 / +0.090 ns
static IR drop, VDD                    0.373%                         0.374%
power, workload                        89.10 mW                       89.11 mW
=====================================  =============================  ============================

The ECO stage's own timing (``flow/common/stage_timing.tcl``) equals both sign-off runs to
0.0 ps at slow and fast. Of the 208 cells, 167 are the cone (165 cells, its 16 registers and
clock gate among them) and the two clock buffers; 39 are repair buffers and hold cells that the
script's repair put on nets of the frozen top, whose cells it kept from sizing; 2 are antenna
diodes. 55 loads of the static floor registers moved to ``floor_code``, and 308 nets were
routed again.

The sign-off's ``equiv`` and ``rtl`` checks proved the ECO top's netlist equal to its synthesis
and to the patched RTL (3,883 registers, 71 outputs, 916 macro inputs; run of 03:48); no
equivalence run of the project's own was made at the top. DRC and LVS were not run on it
(pending rows ``prach_top_eco:drc`` and ``prach_top_eco:lvs``).

The project's measurements of the ECO levels are in ``runs/measurements.rst`` (section "Layout
of commit 8bdce55"): flat timing passes (setup +0.069 ns, hold +0.090 ns), current density fails
on the same clock net as the frozen top (1.325), and the scan flush fails on the ECO partition's
new register ``u_energy.held``, which its ECO leaves on no chain (its scan input is its own
output).

On the top of 10ed455
---------------------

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

This section was written on the top of 10ed455; on the top of 8bdce55 (above) the ECO's
sign-off without the decks, its equivalence by the sign-off's checks and the measurements of
the ECO levels were made. Still open:

- The decks (DRC and LVS) of the ECO top; they have not ended on the frozen top in any run.
- The ECO partition's new register ``u_energy.held`` is on no scan chain, so the chain flush of
  the ECO levels fails; its chains themselves flush.
- The current density bound on one clock net, as on the frozen top.
