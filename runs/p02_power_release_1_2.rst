p02 Workload power of release 1.2
==================================

Release 1.2 gates the SRAM clocks, the bank input and capture registers and the PRB map (the specification's
clock gating section, :doc:`l07_clock_gating`). The locked goals are ``power_mw`` at most 100 mW and
``cell_power_mw`` (``power_mw - macro_power_mw``) at most 22 mW on the workload at TT. Release 1.1 drew 132.0
and 27.5 mW (:doc:`p01_power_release_1_1`).

Every SRAM figure here is an estimate on the kit's abstract views, which charge the clock pin's full energy on
every edge; a compiled memory with its enable low draws less, so on silicon the saving of the SRAM gates would be
smaller than these figures show. Sign-off adds the specification's 3 mW per bank and 1 mW per descriptor memory,
50 mW in all, to every figure of ``power_mw``.

SRAM clock edges against accesses
---------------------------------

``tests/power/sram_edges.py --gated`` on the RTL of 1c046b9 (the RTL of 407345f), ``test=workload``, 15,439
cycles of ``clk``:

.. code-block:: text

   SRAM                                           edges  accesses   reads  writes  idle edges  in reset
   u_desc_engine.u_table0.u_sram                     14         0       0       0          14        14
   u_desc_engine.u_table1.u_sram                     29        15      14       1          14        14
   u_xbar0.g_bank[0].u_ram.u_sram                  2898      2884    1442    1442          14        14
   u_xbar0.g_bank[3].u_ram.u_sram                  2870      2856    1428    1428          14        14
   ...
   all                                            46131     45879   22946   22933         252       252
   PASS every SRAM clock edge out of the core's reset is an access (18 SRAMs)

Release 1.1's SRAMs saw 277,902 edges; release 1.2's see 46,131, of which 45,879 are accesses and 252 are the 14
edges of the core's reset in the bench at each SRAM, where every gate passes every edge (finding P3). The counter's first
version failed on those 14 edges, since it asked for every edge to be an access; it now counts the edges in the
core's reset apart, and it still fails on release 1.1's RTL (18 of 18 SRAMs) and on the ungated-bank fault of
``tests/gating/faults`` (16 of 18). CI runs it.

Power by group
--------------

Run g15, the base of :doc:`l07_clock_gating` attempt 7, judged by ``signoff run signoff/udine_ulgb.toml --only
slack,clocks,electrical,power,ir`` (``power`` passed, ``power_mw=81.167``), grouped by ``make power-groups``:

.. list-table:: Workload at TT, base level
   :header-rows: 1

   * - Group
     - Release 1.1 (run 23), mW
     - Release 1.2 (run g15), mW
   * - sixteen grid banks, kit view
     - 48.520
     - 10.834
   * - two descriptor memories, kit view
     - 5.975
     - 0.266
   * - SRAMs, specification's figures
     - 50.000
     - 50.000
   * - registers (11,526 in both)
     - 13.124
     - 6.812
   * - clock tree buffers
     - 5.819
     - 4.174
   * - clock gates
     - 0.016 (24 gates)
     - 0.488 (222 gates)
   * - hold buffers
     - 0.576 (9,869)
     - 0.390 (8,481)
   * - slew and setup repair buffers
     - 5.053 (10,083)
     - 5.395 (15,845)
   * - buffers and inverters from synthesis, port buffers, scan enable tree
     - 1.222
     - 0.924
   * - other logic
     - 1.722
     - 1.884
   * - standard cells (``cell_power_mw``, goal 22)
     - 27.532
     - 20.067
   * - workload power (``power_mw``, goal 100)
     - 132.027
     - 81.167

The registers' power halves: the bank input registers of both crossbars fall from 3.376 to 0.646 mW, the
capture registers from 2.788 to 0.588 mW and the PRB map from 1.349 to 0.026 mW. The PUSCH mappers (2.329 mW),
the drain (0.701 mW), the PUCCH and SRS mappers (0.932 mW) and the PUSCH FIFOs (0.640 mW) are not gated in this
release and are now the largest register groups. The clock tree draws 1.6 mW less, with 529 buffers against 573,
since the gates take the place of leaf buffers. The slew and setup repair buffers are the one group that grew: the flow put 5,762 more
of them into this layout, and they draw 0.34 mW more.

Hold buffers by the ends they serve
-----------------------------------

Finding P5 of the review asks whether the hold buffers at the SRAM data pins switch less once the data bits load
only on a write grant. ``checks/hold_classes.tcl`` now writes each hold buffer's class, and ``make power-groups
HOLD_CLASSES=FILE`` splits the hold buffers' power by it. For release 1.1 the base of b5856a4 was rebuilt on this
machine (``make gds THREADS=8``; its final DEF equals run 23's byte for byte, ``6f64977945095f5646f6f15ba64f1f3d``)
and judged by ``signoff run signoff/udine_ulgb.toml --only power`` (``power_mw=132.03``, as run 23):

.. list-table:: Hold buffers by class of end, workload at TT
   :header-rows: 1

   * - Class
     - Release 1.1, buffers
     - Release 1.1, mW
     - Release 1.2 (run 24), buffers
     - Release 1.2, mW
   * - SRAM data
     - 3,967
     - 0.214
     - 2,479
     - 0.072
   * - SRAM address
     - 231
     - 0.023
     - 193
     - 0.004
   * - SRAM control
     - 57
     - 0.009
     - 30
     - 0.004
   * - registers behind input ports
     - 2,273
     - 0.203
     - 1,525
     - 0.221
   * - scan shift
     - 2,098
     - 0.033
     - 3,446
     - 0.050
   * - other register pairs
     - 1,243
     - 0.094
     - 808
     - 0.040
   * - all
     - 9,869
     - 0.576
     - 8,481
     - 0.390

The hold buffers at the SRAM data pins draw a third of what they drew, 2.9 uW per hundred buffers against 5.4,
and there are 1,488 fewer of them. The data bits now load only on a write grant, so the buffers behind them switch
only then. The buffers behind the input
ports are not gated and draw about the same.

The grouping script held its classes to the report's own figures:

.. code-block:: text

   clock tree and gates                                               4.661   report clock_power_mw 4.661
   registers                                                          6.812   report sequential_power_mw 6.812
   hold, other buffers and logic                                      8.593   report combinational_power_mw 8.593
   PASS 195657 instances classed, 31.167 mW in the file and 50.000 mW of SRAM additions make the report's 81.167 mW

Both goals are met on this layout: 81.2 mW against 100 and 20.1 mW against 22, with 1.9 mW of margin on the
cells. The signed-off figures of both levels are those of the clean rebuilds in :doc:`l06_clean_rebuilds`.
