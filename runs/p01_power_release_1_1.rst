p01 Workload power of release 1.1
==================================

Release 1.1 draws 132.0 mW on the workload at TT in the power check of run 23, the clean rebuild of 70efcf9
whose figures equal run 22's. The check takes its activity from the bench's ``test=workload`` run, 14,528.3 ns
or 15,439 cycles of ``clk``, and writes the power of every instance into ``power/instances.tsv``. The SRAM rows
of that file come from the kit's views. Sign-off adds the specification's 3 mW per bank and 1 mW per descriptor
memory on top, 50 mW in all, so that ``macro_power_mw`` is 104.5 mW, of which 54.5 mW come from the views.

Power by group
--------------

``checks/power_groups.py`` sorts the rows by class. SRAMs, registers (DFF and SDF cells), clock gates (ICG) and
fill are told apart by cell. Buffers and inverters are told apart by name: the clock tree is the flow's
``clock_trunk_*``, ``clock_tap_*`` (with their ``_delay`` stages), ``clock_strip_*`` and ``*_clock_buffer`` cells
and the tree builder's ``clkbuf_*``, and a hold buffer is named ``holdN`` by hold repair or is an RVT buffer or
hold cell, since the flow uses RVT for hold buffers alone. Registers and logic are grouped by the RTL's instance
prefix, and the crossbars' registers by register name. Any cell or buffer name outside these classes stops the
script. The table is run 23's base level (``make power-groups POWER_REPORT=build/signoff_full``).

.. list-table:: Run 23, base level, workload at TT
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - sixteen grid banks, kit view
     - 16
     - 48.520
   * - two descriptor memories, kit view
     - 2
     - 5.975
   * - SRAMs, specification's figures
     - 18
     - 50.000
   * - registers
     - 11,526
     - 13.124
   * - clock tree buffers
     - 573
     - 5.819
   * - clock gates (input FIFO entries)
     - 24
     - 0.016
   * - hold buffers
     - 9,869
     - 0.576
   * - slew and setup repair buffers
     - 10,083
     - 5.053
   * - buffers and inverters from synthesis
     - 8,801
     - 0.962
   * - port buffers, scan enable tree and test pins
     - 1,418
     - 0.260
   * - other logic
     - 17,808
     - 1.722
   * - fill, tap and decap
     - 128,263
     - 0
   * - standard cells (``power_mw - macro_power_mw``)
     - 188,365
     - 27.532
   * - workload power (``power_mw``)
     -
     - 132.027

The ECO level of run 23 (``POWER_REPORT=build/signoff_eco``) gives 132.027 mW and 27.533 mW of standard cells,
with every group within 0.003 mW of the base.

.. list-table:: Registers by unit, run 23 base
   :header-rows: 1

   * - Unit
     - Flops
     - mW
   * - bank input registers of ``u_xbar0`` and ``u_xbar1`` (``ce``, ``we``, ``addr``, ``data``)
     - 2,208
     - 3.376
   * - capture registers of ``u_xbar0`` and ``u_xbar1`` (``cap_data``, ``read_out``)
     - 2,064
     - 2.788
   * - ``u_pusch0_mapper`` and ``u_pusch1_mapper``
     - 1,269
     - 2.370
   * - ``u_prb_map``
     - 1,092
     - 1.349
   * - ``u_pucch_mapper`` and ``u_srs_mapper``
     - 696
     - 0.939
   * - ``u_drain``
     - 349
     - 0.706
   * - ``u_fifo_pusch0`` and ``u_fifo_pusch1``
     - 1,090
     - 0.647
   * - ``u_desc_engine``
     - 258
     - 0.345
   * - ``u_cfg_link``, ``u_ref_share``
     - 360
     - 0.480
   * - the rest (``u_xbar0`` arbiter, ring node, other FIFOs, symbol control, reset synchronizers)
     - 2,140
     - 0.124

The slew and setup repair buffers (``load_slewN`` and the like) are the third largest standard-cell group. Other
logic is mostly in the PUSCH mappers (0.886 mW), the drain (0.466 mW) and the crossbars (0.294 mW).

The script checks that the groups add up to the file's 82.027 mW, that the file and the specification's SRAM
figures give the report's ``power_mw`` and ``macro_power_mw``, and that its classes match the power check's own
groups, which follow the clock network:

.. code-block:: text

   clock tree and gates                 5.835   report clock_power_mw 5.835
   registers                           13.124   report sequential_power_mw 13.124
   hold, other buffers and logic        8.573   report combinational_power_mw 8.573
   PASS 188383 instances classed, 82.027 mW in the file and 50.000 mW of SRAM additions make the report's 132.027 mW

SRAM clock edges against accesses
---------------------------------

``tests/power/sram_edges.sv`` is bound into both SRAM models. It counts the rising edges at the model's own
``clk`` pin and, at each, an access where ``ce_in`` is high, split by ``we_in``. ``tests/power/sram_edges.py``
builds the bench with it in Verilator, as sign-off does, runs ``test=workload`` and prints the counts at the end
of the run, which is the power check's window. The figures below come from the RTL and bench of 70efcf9,
exported into a folder of its own (``python3 tests/power/sram_edges.py --root CHECKOUT --out DIR``, 24 s to build
and run).

.. list-table:: Workload run, 15,439 cycles of ``clk``, release 1.1
   :header-rows: 1

   * - SRAM
     - Clock edges
     - Accesses
     - Reads
     - Writes
   * - banks 0 to 2 of each crossbar, each
     - 15,439
     - 2,884
     - 1,442
     - 1,442
   * - banks 3 to 7 of each crossbar, each
     - 15,439
     - 2,856
     - 1,428
     - 1,428
   * - ``u_desc_engine.u_table0``
     - 15,439
     - 0
     - 0
     - 0
   * - ``u_desc_engine.u_table1``
     - 15,439
     - 15
     - 14
     - 1
   * - all 18
     - 277,902
     - 45,879
     - 22,946
     - 22,933

Every SRAM clock pin sees every edge of ``clk``, and 232,023 of the 277,902 edges (83.5%) carry no access. A bank
is accessed in 18.5 to 18.7% of the cycles. The workload is one slot of a two-layer PUSCH in 14 symbols, so its
one allocation is written into table 1 once and read there 14 times, and table 0 is never used.

With ``--gated`` the script fails unless every SRAM sees exactly its accesses as edges, which is what release
1.2 must show. On release 1.1 it fails as it should:

.. code-block:: text

   FAIL 18 of 18 SRAMs see clock edges without an access, first u_desc_engine.u_table0.u_sram

A scratch copy of 70efcf9, never committed, put a clock gate enabled by the registered ``ce`` in front of each
SRAM clock pin. The counter then read 45,879 edges against 45,879 accesses with the same per-SRAM figures, the
bench passed, and ``--gated`` passed, so the count follows the SRAM's own pin and not ``clk``.

What this means for the gating plan
-----------------------------------

The kit's views charge the SRAM clock pin 1.345 pJ on each rising and each falling transition, 2.69 pJ a cycle,
whether ``ce_in`` is high or not. That is 51.5 of the 54.5 mW of the views, and leakage (2.3 mW) and the other
pins make the rest. Over the workload the edges without an access cost:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Edges without access
     - mW
   * - sixteen banks
     - 201,160
     - 37.2
   * - two descriptor memories
     - 30,863
     - 5.7
   * - all
     - 232,023
     - 43.0

The edges at accesses cost 8.5 mW and stay. Gating each SRAM clock by its registered ``ce`` would take
``power_mw`` from 132.0 to about 89 mW, under the goal of 100 mW, before the gates' own power and less the
switching of the 18 SRAM clock buffers that the gates replace (0.31 mW). The specification's 50 mW does not change
with gating.

The standard cells draw 27.5 mW against the goal of 22 mW, so 5.5 mW must come from them. Registers are 13.1 mW,
48% of that. The crossbars' bank input and capture registers alone are 6.2 mW (22%), the PUSCH mappers 2.4 mW
and the PRB map 1.3 mW. The clock tree is 5.8 mW (21%) and the slew and setup repair buffers 5.1 mW (18%).

These SRAM figures rest on the kit's abstract views, which have a typical corner only and charge the clock pin
at every edge, so they are estimates. A compiled memory with its enable low draws less at an idle edge, so the
saving on silicon would be smaller than 43 mW.

Faults and what was not checked
-------------------------------

The script was seen to fail, with exit 1 and a message, on copies of the base file in ``/tmp``: cut in the middle
of a line (``line 95473: 2 columns, 6 expected``), with a power column replaced by text, with one clock leaf
buffer renamed (``no class for instance leafbuf_10 of cell BUFx8_ASAP7_75t_L``), with one cell of an unknown
flavour, empty, and missing. It also failed with a report whose ``power_mw`` was raised by 1 mW, and with a report
path that did not exist.

Without ``--report``, a file cut at a line boundary passes with a smaller total, because nothing then says what
the total should be. ``make power-groups`` always passes the report.

Not checked here: the ECO level's SRAM counts, since the ECO revision changes no RTL and its power check uses the
same workload run; the counter under the four-state simulator, so an unknown ``ce_in`` at an edge, which the
counter reports, cannot appear in these Verilator runs; glitch power, which the power check leaves out because its
activity comes from a run without cell delays; and corners other than TT.
