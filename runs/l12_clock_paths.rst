l12 Clock paths on sign-off's extraction: split leaf gates and the west branch's delay stages
=============================================================================================

The SDC caps transition on clock paths at 60 ps (``set_max_transition -clock_path 60 [all_clocks]`` in
``constraints/udine_ulgb_common.sdc`` and in the stepping's constraints). Sign-off's ``electrical`` check applies
the data limit (100 ps, 80 ps in the stepping and the fix) and passes layouts whose clock pins exceed 60 ps; its
``clocks`` check reads the register clock pins at TT alone. The project's check of every clock pin,
``checks/clock_slew.py`` (record :doc:`l11_clock_transition`), therefore stands in for the limit, and it must read
the wires as sign-off's extraction does. Every layout run below is ``make gds THREADS=8``; run 46 is the record run
of release 1.8, one clean ``make signoff SIGNOFF_FLAGS=--record THREADS=8``.

The check read the cuts as free
-------------------------------

The project's timing checks (``checks/layout_timing.tcl``, shared by the clock-net, clock-tree and ECO population
checks) extracted the routed wires with OpenROAD's extractor and the platform's rules, but the technology LEF gives
the cuts no resistance. Sign-off's extraction takes them from the platform's ``setRC.tcl``, as the stepping's own
extraction (``eco/eco_extract.tcl``) already did. Commit 595b9f0 sets the cuts' resistances from that file before
extracting, and fails if it gives fewer than V1 to V7.

Run 43 is run 42's base layout rebuilt at 29cc3fd (``make gds THREADS=8`` from synthesis). The check passed it at
58.7 ps before the change; after it, the check fails it, with the figure that the SDC's limit gives on sign-off's
extraction:

.. code-block:: text

   worst nets at SS:
        62.1 ps  u_xbar0._2202_   u_xbar0.g_bank\[6\].g_data\[2\].data_bits\[2\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
        60.9 ps  u_xbar0._2186_   u_xbar0.g_bank\[3\].g_data\[1\].data_bits\[3\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
        60.6 ps  u_xbar0._2206_   u_xbar0.g_bank\[7\].g_data\[1\].data_bits\[3\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
        60.4 ps  u_xbar0._2195_   u_xbar0.g_bank\[5\].g_data\[0\].data_bits\[7\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
        60.0 ps  u_xbar0._2200_   u_xbar0.g_bank\[6\].g_data\[0\].data_bits\[22\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
        58.4 ps  clock_trunk_west_out   clock_tap_2_delay118340/A (BUFx6f_ASAP7_75t_L, clk)
   FAIL clock-net transition at SS/TT/FF: clk 62.1 ps (SS, u_xbar0.g_bank\[6\].g_data\[2\].data_bits\[2\]$_DFF_P_/CLK),
   ring_clk 22.5 ps (SS, clkbuf_0_ring_clk/A); limit 60 ps; routed, parasitics extracted from the routed wires

``tests/check_faults.py --only clock_tree clock_slew clock_slew_limit clock_slew_corner eco_population``, the
faults of the three checks that share this extraction, ran on run 45's base after the change: all five failed as
they must (``5 passed, 0 failed``; the ten leaf nets joined onto one read 135.5 ps at SS).

Fourteen register clock pins on five nets are over the limit at SS, in both modes, since the shift mode clocks
through the same tree. ``signoff run --only electrical`` on the same layout passed (``slew/func/SS: 0 pins over;
worst u_drain._2517_/A3 0.09726 ns (at most 0.1)``).

Cause
-----

Each of the crossbar's data lanes has one clock gate, an ``ICGx8DC`` that drives its 32 registers over one net with
no buffer below it (the flow's leaf gates, ``flow/cts.tcl``). The placer lays a lane's registers in a column along
its bank: on run 43, ``u_xbar0.g_bank[6].g_data[2]``'s registers lie between y 114 and 197 um at x 274 to 282 um,
with the gate at y 146 um. Of the 222 gates, 27 drive registers that spread over more than 50 um (x plus y), all of
them crossbar data lanes. The 24 gates' nets that read over 52 ps at SS are among them; the next, 51.5 ps, is a
FIFO entry's gate, which drives a tree.

Attempts
--------

Run 44 (``make gds`` from the clock tree, at the change of e89592f's first half) splits each of the 27 gates: a copy
on the same clock, enable and scan enable takes the half of the registers across the median of their longer side,
and each copy stands at its registers' centre. Both stay sinks of the tap, so no register gains a stage. The
crossbar's leaf nets fell to 47.2 ps at worst, but the west branch's net rose to 60.1 ps:

.. code-block:: text

   fail SS: clock_tap_2_delay118340/A (BUFx6f_ASAP7_75t_L, load on clock_trunk_west_out) 60.1 ps, over 60

``clock_trunk_west`` (x 56.6, y 100.2 um) drives three taps about 75 um away each (``clock_tap_1`` to the
southeast, ``clock_tap_2`` to the northwest, ``clock_tap_3`` to the northeast), and the delay stages of taps 1 and 2
stood at their taps, so the branch's own net ran all three legs. Run 44's sign-off timing (``signoff run --only
slack,electrical,clocks,equiv,...``) passed, with setup +4.6 ps at SS and hold +7.3 ps at FF; sign-off's equivalence
check proved the registers' clocks equal to the synthesized netlist's with the copies.

Run 45 (e89592f, ``make gds`` from the clock tree) also stands each tap's delay stages halfway between its branch
buffer and the tap, and gives the last stage's net, which runs the rest of the leg, the trunk's rule and layers
M6 and M7. The west branch's net reads 35.6 ps at its far end (``clock_tap_3/A``), and every clock net is within
55.7 ps at SS. Its sign-off timing passed with setup +58.7 ps at SS and hold +7.7 ps at FF. Run 46 rebuilt the same
base from a clean checkout: its final DEF is identical to run 45's (same checksum).

Run 46
------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout at e89592f:

.. code-block:: text

   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: goals
   SIGNOFF OPEN udine_ulgb_fix (not signed off): 28 passed; open: goals
   SIGNOFF OPEN udine_ulgb (not signed off): 27 passed; open: goals
   PASS clock-net transition at SS/TT/FF: clk 55.7 ps (SS, clock_tap_8/A), ring_clk 22.5 ps (SS,
   clkbuf_leaf_5_ring_clk/A); limit 60 ps; routed, parasitics extracted from the routed wires
   PASS clock tree at SS/TT/FF: clk insertion 341.3 ps, skew 73.1 ps (SS), ring_clk insertion 84.4 ps, skew 2.0 ps
   (FF); limits 350 and 80 ps; routed, parasitics extracted from the routed wires

Every project check passed on all three layouts. The stepping and the fix read 55.8 ps on the same pin (both
keep the base's tree: sign-off's frozen check found no change to it). The check walked 711 nets and 12,820 pins of
``clk`` and 13 nets and 206 pins of ``ring_clk`` at each corner. The register clock pins of the 14 that were over
the limit now read 37.9 ps at SS (``u_xbar0.g_bank[6].g_data[2].data_bits[2]`` and ``[6]``, on the copy's net
``u_xbar0._2202__split``); the worst register clock pin is 47.2 ps at SS (``u_xbar1.g_bank[3].g_data[0]``, a gate
below the 50 um span). Sign-off's ``clocks`` check reads 34.2 ps at the register clock pins at TT.

.. list-table:: Base layout at SS unless named; clock figures from the project's checks on the cuts' resistances
   :header-rows: 1

   * - Figure
     - Run 43 (release 1.7's layout)
     - Run 44 (gates split)
     - Run 46 (release 1.8)
   * - worst clock pin, SS, TT, FF (ps)
     - 62.1 (a crossbar leaf), not kept, not kept
     - 60.1 (west branch), not kept, not kept
     - 55.7, 49.0, 46.7 (``clock_tap_8/A``)
   * - worst register clock pin (ps)
     - 62.1
     - 47.2
     - 47.2
   * - ``clock_trunk_west_out``, far end (ps)
     - 58.4
     - 60.1
     - 35.6
   * - ``clk`` insertion, skew (ps)
     - not kept
     - not kept
     - 341.3, 73.1
   * - setup SS, hold FF (sign-off, ps)
     - +8.2, +7.8 (run 42)
     - +4.6, +7.3
     - +58.7, +7.7
   * - standard cells, area (um2, sign-off)
     - 61,635, 9,150.2 (run 42)
     - 62,171, 9,192
     - 62,054, 9,253.5

Run 42's figures stand in the first column where run 43 kept none, since run 43 is its layout rebuilt. Against
release 1.7 (run 42) the clock insertion rose from 329.9 to 341.3 ps and the skew from 72.4 to 73.1 ps on the
project's check; part of that is the cuts' resistances, which run 42's figures left out, and part the hub's tap,
which took four delay stages where it took three. Setup at SS rose from +8.2 to +58.7 ps in the base (+58.5 ps
in the stepping, +57.5 ps in the fix); the worst path is now ``desc_tvalid`` to a FIFO entry's clock gate. Why
the margin moved that far was not traced. The standard cells rose from 9,150.2 to 9,253.5 um2 and from 19.52 to
19.82 mW; the 27 gate copies take 18.9 um2 of that, and the repair the rest (419 more cells, 27 of them the copies, and 78 more
hold buffers), not traced.

Other figures of run 46
-----------------------

- Hold: +22.1 / +12.9 / +7.7 ps at SS / TT / FF in the base, +19.0 / +11.1 / +5.9 ps in the stepping and the fix
  (10 ps of uncertainty). Shift setup +741.8 ps.
- Data transition: 96.3 ps at SS in the base (``rebuffer111588/A``), 75.9 ps in the stepping and the fix
  (``load_slew132581/A``), against 100 and 80 ps.
- The stepping changed 0.285% of the base's instances (149 added, 24 resized, 4 moved), no spare.
- The fix: 47 gates on 65 spares in 13 clusters, 114 nets rerouted (goal at most 118), new nets 50.6 ps and
  touched nets 76.3 ps at SS (fix report).
- Power 80.9 mW at TT (SRAMs 61.1 mW, estimate); static drop 1.26% on VDD; SLVT 3.65% of cells; hold buffers
  6.20% of the cell area (8,942); utilization 53.17%; nine scan chains flushed.
- ``signoff --only function levels`` inside the run: mutants 28 of 30 and 16 of 20, coverage 99.3% and 99.3%.
- Views (``make views-revision REVISION=NAME THREADS=4`` in run 46's checkout): every read-back passed on all three
  revisions (:doc:`h01_handoff_views`).

Weaknesses
----------

- The check stands in for sign-off on the clock-path limit. Its extraction follows sign-off's method (OpenROAD's
  extractor, the platform's rules, the cuts from ``setRC.tcl``). Run on run 46's base with sign-off's own
  parasitics (``--spef .../signoff_full/parasitics/CORNER.spef``), it read every one of the 13,026 pins at SS to
  within 0.01 ps of its own extraction, and the same verdict; TT and FF were not compared pin by pin.
- The worst clock net is now the trunk's east branch, 55.7 ps at SS, 4.3 ps inside the limit. The split's span of
  50 um is set from run 43's figures and not tried at other values.

.. image:: l12_routed.png
   :alt: Routed base of run 46, release 1.8: the floorplan of release 1.7
