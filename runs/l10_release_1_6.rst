l10 Release 1.6: the one-table limit on desc_, and the clock trunk's rows
=========================================================================

Commit 51a66d0 changed the RTL in four modules: the descriptor engine opens ``desc_`` one table at a time, the
symbol control keeps a symbol-0 flag per buffer, the drain reports the first beat of a slot (``slot_begun``), and
the top wires them (the tests are in :doc:`r10_reset_stale_starts`). It adds six registers. All three revisions
come from that RTL, so we laid them out once more from synthesis with the same floorplan and synthesis script. The
layout runs below are at eight threads.

.. image:: l10_routed.png
   :width: 600

The fix's change on the new netlist
-----------------------------------

Synthesis numbers its cells afresh, and it also restructured the ring node's decode of an executed beat, whose
RTL did not change. Each of the four pins that ``eco/fix/change.txt`` reads was matched by its truth table over the
same registers and ports in run 31's netlist and the new one (83c5cac):

.. code-block:: text

   _09586_/Y               ring reset asserted (was _09592_/Y)
   _09570_/Y               core reset asserted (was _09575_/Y)
   u_ring_node._0507_/Y    ring_in_valid, op[1] low and hop 0, now an inverter (was u_ring_node._0499_/Y, an AND3)
   u_desc_engine._2233_/Y  STATE_KEEP or core reset, the keep registers' enable (same name)

The change keeps its 47 gates. On the new stepping it takes 64 spares in 15 clusters and touches 116 nets, within
the fix level's ``nets_rerouted`` goal of 118. The fix level's equivalence check proves the fix netlist equal to the
synthesis of the patched RTL, and it passed.

The clock trunk
---------------

Run 32 (``make gds`` on 51a66d0) met setup, but the input of ``clock_trunk_east``, the buffer at the east end of the
hub's net, read 81.1 ps at SS in the flow's report and 85.1 ps on the stepping's extraction, over the stepping's 80
ps, on a clock tree that neither the stepping nor the fix revision may change. The trunk's buffers sit on the
channel's centre line between the bank rows, under a pair of M6 straps, and the channel's M6 is full of the banks'
wires. The global router sent the hub's net 12 um south between x 200 and 219 um and stepped it between gcell rows
elsewhere, each step a via pair. Run 31 had stepped as well, at 68.4 ps.

Run 33 bounded every trunk net to 10% over its rectilinear spanning tree plus 5 um, which also makes both routers
take it first. The global router's guides did not change, and the detailed router, held to the bound but not to a
row, stepped between tracks all along the channel: 92.7 ps. Run 34 kept the bound and gave the two trunks whose
pins lie along one line (the hub's net and the east branch's) a gcell row each, free of M6 straps and next to the
centre line. The global router leaves half of M6 in those rows (``TRUNK_ROW_ADJUSTMENT``), and after global routing
the two nets' guides on M5 to M7 become the row and a column at each pin (983b2c5). The hub's net then lies on two
M6 tracks with one jog.

.. list-table:: The input of clock_trunk_east at SS
   :header-rows: 1

   * - Run
     - Routing of the trunk
     - Flow's report
     - Stepping's extraction
   * - 31 (release 1.5)
     - as routed among the other nets
     - 68.4 ps
     - 67.2 ps at TT in sign-off
   * - 32
     - as routed among the other nets
     - 81.1 ps
     - 85.1 ps
   * - 33
     - length bound
     - 92.7 ps
     - not run
   * - 34
     - length bound and own rows
     - 64.1 ps
     - 74.6 ps

Run 34's ``make signoff`` on the working build ended open on the goals at every level and failed ``record`` alone,
since the figures had moved, and every project check passed.

Run 35, clean rebuild at 23e70db
--------------------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone, ``build/`` empty, 82 minutes:

.. code-block:: text

   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb_fix (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail cell_power_mw: 19.45 (at most 18)
           fail cell_area_um2: 9004.4 (at most 8900)

Every project check passed on the three layouts, the fix's spare map among them. The fix report of run 35 is the
same file byte for byte as run 34's; the other layouts were not compared. Commit 23e70db adds only the bench's ``desc_tready`` check
to run 34's design, which raised sign-off's mutants from 27 to 28 of 30 and from 15 to 16 of 20 in the control
logic.

.. list-table:: Release 1.5 (run 31) against release 1.6 (run 35), base unless named
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 35
   * - setup at SS, base, stepping, fix (ps)
     - +1.5, +1.5, +0.4
     - +24.4, +24.4, +23.8
   * - hold at FF, base, stepping, fix (ps)
     - +7.8, +6.1, +6.1
     - +8.0, +6.1, +6.0
   * - placed standard cells, base and stepping
     - 59,336, 59,526
     - 59,638, 59,934
   * - standard-cell area, base and stepping (um2)
     - 9,031.4, 9,043.3
     - 9,004.4, 9,021.8
   * - standard-cell power, base (mW)
     - 19.72
     - 19.45
   * - hold buffers, base (share of cell area)
     - 5.84%
     - 6.21%
   * - clk insertion, skew at SS (own check, ps)
     - 336.9, 68.8
     - 335.5, 60.5
   * - port registers from the mean arrival (ps)
     - 24.3
     - 27.8
   * - worst data pin, base and stepping (ps)
     - 99.4, 75.5
     - 99.4, 76.5
   * - stepping's changes (sign-off's count)
     - 0.37%
     - 0.51%
   * - fix: gates, nets rerouted, worst new and touched net at SS
     - 47, 118, 57.1 and 78.6 ps
     - 47, 116, 57.7 and 68.1 ps
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The worst setup path at SS is now the output path from ``u_core_reset_sync.second_stage`` to ``ifft_tvalid``
(+24.4 ps); the worst path between registers has +26.8 ps. The path from ``ifft_tready`` into the drain's output
register that limited release 1.5 no longer leads. Sign-off's clock slew at the registers' clock pins is 45.4 ps at
TT against 60 ps.

Not checked: the input of ``clock_trunk_east`` reads 69.4 ps at TT and 67.6 ps at FF in the stepping's sign-off,
within the 80 ps that sign-off applies to it but over the SDC's 60 ps on clock paths, which sign-off judges at the
registers' clock pins only. Release 1.5's trunk read 67.2 ps there as well. No layout gave the trunk a repeater or a
different hub place. ``make views`` on run 35's layouts is recorded in :doc:`h01_handoff_views`.
