l09 Release 1.5: the three revisions laid out again on the mended RTL
======================================================================

Commit b0c11a1 changed the RTL in four modules: the stream frame discards stale starts of slot from every slot
start, each input FIFO's ``tready``, the drain's ``ifft_tvalid`` and the ring node's ``ring_out_valid`` are ANDed
with their domain's synchronized reset, and the ring node's ``cfg_shadow`` has no reset (the tests are in
:doc:`r09_resync_and_reset_edges`). All three revisions come from that RTL, so we laid them out once more from
synthesis, with the same floorplan, flow settings and synthesis script. The layout runs below are at eight threads.

.. image:: l09_routed.png
   :width: 600

The fix's change on the new netlist
-----------------------------------

Synthesis numbers its cells afresh, so the four pins of the synthesized netlist that ``eco/fix/change.txt``
reads were traced again to the same functions (9766add):

.. code-block:: text

   _09592_/Y               ring reset asserted: AND of second_stage's QN and the inverted test_mode (was u_ring_node._0654_/Y)
   _09575_/Y               core reset asserted, the same on clk (was _09553_/Y)
   u_ring_node._0499_/Y    ring_in_valid, op[1] low and hop 0 (was u_ring_node._0501_/Y)
   u_desc_engine._2233_/Y  state decode of STATE_KEEP OR core reset, the keep registers' enable (was _2225_/Y)

``cfg_shadow`` has no reset any more, so the four gates that changed its PRIORITY reset value are gone and the
change has 47 gates. On the new stepping it takes 47 gates and 17 tap buffers on 64 spares in 17 clusters and
touches 118 nets, which is now the fix level's ``nets_rerouted`` goal (it was 124 on release 1.4's stepping).
The fix level's equivalence check proves the fix netlist equal to the synthesis of the patched RTL, so a wrongly
traced pin would fail there, and it passed.

Run 30, a preview on the working build
--------------------------------------

``make signoff`` on the build of 9648b7a (not a clean checkout) passed every check of the stepping except
``record``, whose figures had moved (``eco_changed_percent`` 0.342 against 0.227 recorded), and the fix level ended
open on the goals. The base failed ``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 179 s
           fail slew/func/SS: 1 pins over; worst load_slew112334/A 0.1004 ns (at most 0.1)

The flow's own report read 98.2 ps on the same pin. Its extractor gives a via no resistance, which is what
:doc:`e01_eco_revision` found for the stepping's rounds in release 1.2. Setting the cut layers' resistance in the
database does not change its figure (a probe on the same layout read 98.2 ps both ways), so the double-width rounds
at the end of route repair now read OpenROAD's extraction of the written DEF with the platform's cut resistances,
as the stepping's rounds do (ff5c54b). On the rebuilt base six nets took double width in the first round and none
in the second, and the worst data pin read 99.4 ps at sign-off. The stepping needs no change for this, since its
rounds already extract that way.

Run 31, clean rebuild at ff5c54b
--------------------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone, ``build/`` empty, 79 minutes:

.. code-block:: text

   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb_fix (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail cell_power_mw: 19.723 (at most 18)
           fail cell_area_um2: 9031.4 (at most 8900)

Every project check passed on the base and the stepping. On the fix layout the spare map check failed:

.. code-block:: text

   fix logic 'overlap': 9 registers, 9 cells in all over (81, 149) to (84, 156) um; 16 clusters within reach
     fail overlap: 32 inv spares within reach of the fix's logic, 3 x 13 wanted

The check walks the D cones of the fix's registers to place its logic, and stopped at spare cells. On the fix
layout the registers' D pins are driven by the fix's own spares, so the logic shrank to its registers. On the
stepping the same logic spans (46, 149) to (84, 165) um with 29 clusters in reach. The walk now goes on through the
spares that the fix wired (ae7a242), and on run 31's fix layout the check passes with 67 cells over (46, 149) to
(89, 170) um and 37 clusters in reach. That result is from the check alone on run 31's layout, not from a whole run.

.. list-table:: Release 1.4 (run 28) against release 1.5 (run 31), base unless named
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 31
   * - setup at SS, base, stepping, fix (ps)
     - +8.5, +8.5, +8.5
     - +1.5, +1.5, +0.4
   * - hold at FF, base, stepping and fix (ps)
     - +7.6, +6.0
     - +7.8, +6.1
   * - setup at SS, the flow's own final report (ps)
     - -4.3
     - +4.2
   * - placed standard cells, base and stepping
     - 59,424, 59,549
     - 59,336, 59,526
   * - standard-cell area, base and stepping (um2)
     - 9,054.7, 9,062.1
     - 9,031.4, 9,043.3
   * - standard-cell power, base (mW)
     - 19.66
     - 19.72
   * - hold buffers, base (share of cell area)
     - 6.42%
     - 5.84%
   * - clk insertion, skew at SS (own check, ps)
     - 341.7, 68.8
     - 336.9, 68.8
   * - port registers from the mean arrival (ps)
     - 28.5
     - 24.3
   * - IR drop, VDD
     - 1.25%
     - 1.23%
   * - stepping's changes (sign-off's count)
     - 0.23%
     - 0.37%
   * - fix: gates, nets rerouted, worst touched net at SS
     - 51, 124, 68.9 ps
     - 47, 118, 78.6 ps
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20

The worst setup path is the same in all three revisions, from ``ifft_tready`` to ``u_drain.ifft_tdata[2]``, an input
port through the drain's output enable. The new AND of each ``tready`` with the core reset times as an output
path from ``u_core_reset_sync.second_stage`` with 71.9 ps to spare at SS, and sign-off's window on the registers
of port paths holds at every corner (0 of 3,287 over). The mean arrival at the port registers is 314.6 ps at SS.

Sign-off's mutants in the control logic fell from 17 to 16 of 20. The new survivor, 108, keeps the PUCCH FIFO's
``tready`` high through a reset (``accepting && rst_n`` with ``rst_n`` stuck at 1). Sign-off's bench holds twelve
runs and none of them looks at an output while its reset falls. We planted the same change in a copy of the RTL
and ran the three ``reset_edges`` runs of ``make bench-faults``: two of them failed on the power-up check
(``{ifft_tvalid, tready x6, ring_out_valid} 00001000``). The other survivors (4, 19, 95, 96, 97) are those of
release 1.4.

Not checked: the fix level's setup margin of +0.4 ps was not widened, and no path was repaired for it; the setup
margin of every revision is thinner than release 1.4's. ``make views`` on run 31's layouts is recorded in
:doc:`h01_handoff_views`.
