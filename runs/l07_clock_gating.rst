l07 Clock gates in the layout (release 1.2)
============================================

Release 1.2 adds clock gates to the RTL (407345f): one gate in front of each SRAM's clock pin, an address gate,
four data gates and four capture gates for each bank's input and capture registers, 36 group gates in the PRB map
and the FIFO gates that release 1.1 had (the specification's clock gating section). This record is how the flow
places and clocks them, judged at placement and at the clock tree as the specification asks: the grant's slack to
the new gates at SS, the tree's insertion and skew by ``checks/clock_tree.py``, the slew at each gate output and
macro clock pin, and the hold buffers by class. All runs here are ``make gds THREADS=8`` of the base; figures
at SS in functional mode unless named otherwise.

Cause
-----

Release 1.1 clocks each bank pair channel's registers from a leaf buffer of the channel's tap, and the SRAMs from
the row feeds (:doc:`l02_sram_clocks`). A gate takes the place of a leaf buffer: its output drives about 32 flops,
and a gate that the tree builder treats as a sink adds a level. The capture registers and the input register's
data bits have no pull towards each other once they are split into 32-flop groups: the capture bits are drawn to
the drain's mux, which takes the same bit of all eight banks of a layer, and the data bits to the writers' buses.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layout
     - Result
   * - 1
     - the RTL's ICGx1 gates left to the tree builder, no placement regions
     - gate outputs up to 499 ps of slew; at 4_cts insertion 365.2 ps and skew 89.3 ps; the capture groups spread
       over four channels, a gate's flops over up to 183 um (half perimeter)
   * - 2
     - gates sized ICGx8DC and placed at the centroid of their flops, each channel's registers held in an
       INCLUSIVE region over the whole channel
     - insertion 388.6 ps, skew 109.1 ps; the northern row feeds' buffers were pushed out of the channels
   * - 3
     - as 2, with SUGGESTED regions that the detailed placer does not see (removed before legalization)
     - insertion 354.5 ps, skew 72.2 ps; global route failed: the drain's mux stages gathered at the north-east
       corner, 1,545 nets over 1,096 tracks between (272, 178) and (285, 201) um
   * - 4
     - read region over the span of the banks' ``rd_out`` pins (2 um margin), write region over the write pins
     - the drain mux moved west (x about 100 um); capture to ``ifft_tdata[147]`` -121.5 ps at global route, and the
       route repair's global route congested on M6
   * - 5
     - read region above the southern channels' mouths (``CHANNEL_MOUTH_HEIGHT``), write region by the pins
     - the route repair's incremental global route failed, 179% at (110.6, 197.2) um: the data bits held by the
       write pins pulled the writers' buses over the northern banks on M6
   * - 6 (138bcfa)
     - read region above the mouth, write region over the channel's full bank height above the mouth
     - routed; 3,102 global-route edges over adjusted capacity, all with free capacity left (release 1.1: 2,996),
       0 router violations, setup +66.3 ps and hold +8.2 ps at the route repair (5_3); clock tree check: skew
       80.2 ps, over the 80 ps limit, with the FIFO registers earliest (264.5 ps) and ``u_xbar0`` data bits
       latest (344.7 ps)
   * - 7 (g15, 0045b7d)
     - as 6, with the FIFO gates' tap in the balancing of the taps' delays
     - routed; clock tree check at SS insertion 344.5 ps and skew 70.5 ps; all project checks pass (below)

Attempt 7 is the flow of this release. Attempts 1 to 6 were built on an earlier machine whose build folders are
gone; their figures are those read off the runs at the time, and only attempt 7 was rebuilt here.

Attempt 7
---------

Run g15 is ``make gds THREADS=8`` with ``build/`` empty, at the commit that adds the FIFO tap to the balancing.
Synthesis to GDS took about three minutes. Global route left 3,044 gcell edges over the adjusted capacity, all
with free tracks, and the router closed with 0 violations. The flow's own figures after the route repair
(``5_3_route_repair_timing.rpt``): setup +49.6 ps, hold +7.9 ps.

The clock gates at the tree's repair stage (``reports/4_2_repair_clock_gates.rpt``, SS, estimated wires), with
the enable's slack at each gate's latch and the slew at its output:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Least enable slack (ps)
     - Largest output slew (ps)
   * - bank address gates
     - 16
     - 48.0
     - 27.5
   * - bank data gates
     - 64
     - 92.1
     - 62.9
   * - capture gates
     - 64
     - 207.2
     - 42.1
   * - SRAM gates
     - 16
     - 170.7
     - 44.1
   * - PRB map group gates
     - 36
     - 95.4
     - 46.3
   * - FIFO entry gates
     - 24
     - 62.2
     - 54.4
   * - descriptor memory gates
     - 2
     - 301.3
     - 43.8

At placement, with ideal clocks and the placement's wire estimates, the same report on ``3_place.odb`` of run g15
gives the least enable slack of each kind as: address gates +116.5 ps, data gates +201.8 ps, capture gates +283.4
ps, SRAM gates +329.9 ps, PRB map gates +169.9 ps, FIFO gates +225.6 ps and descriptor memory gates +407.8 ps. It
came from a script outside the flow, run with the flow's settings (``make -f Makefile -f gates.mk``):

.. code-block:: tcl

   source $::env(FLOW_DIR)/load.tcl
   source $::env(FLOW_DIR)/timing_report.tcl
   read_db $::env(RESULTS_DIR)/3_place.odb
   read_constraints
   estimate_parasitics -placement
   report_clock_gates 3_place

The grant's path to the gates therefore closes at placement with over twice the 47 ps margin (5% of the period)
that the specification sets for keeping the input register's gating. With the tree built, the gate's own clock
pin is clocked earlier than the registers around it, and the address gates' grant path closes 1 ps over the 47
ps margin at ``u_xbar0.g_bank[6].u_address_gate`` on the tree stage's estimated wires. Two data gates
read 60.7 and 62.9 ps of output slew on estimated wires at this stage, over the 60 ps that the specification
takes at gate outputs, and nine more 55 to 59.3 ps. The macro clock pins read 32.8 to 33.6 ps.

On the routed layout (``6_final.odb`` with the flow's extraction ``6_final.spef`` at both corners, the same
report from a script like the one above), every kind of gate has more room: least enable slack at SS of +96.6 ps
at the address gates, +130.3 ps at the data gates, +273.8 ps at the capture gates, +192.2 ps at the SRAM gates,
+141.9 ps in the PRB map, +79.2 ps at the FIFO gates and +292.2 ps at the descriptor memories' gates, and the
largest gate output slew over both corners is 56.3 ps (``u_xbar0.g_bank[6].g_data[1].u_data_gate``), with the
macro clock pins at 32.8 ps at most. Sign-off's clock transition check, at TT, reads 51.3 ps at worst over all
clock pins.

The SRAM hold budget is taken at the SRAM gates' outputs. At the tree stage (``reports/4_1_sram_clocks.rpt``)
each bank's SRAM clock arrives 15.7 to 56.9 ps ahead of the mean arrival on the clock net that drives most of
its input registers (32 flops behind one gate), on estimated wires, so a bank's
inputs need that much less delay for their 50 ps of hold than with the clocks equal; the descriptor memories'
clocks arrive 14.1 and 14.2 ps after their one register. Sign-off's hold passes at every corner on the routed
layout, SRAM inputs included.

The project's checks on the routed layout (``make checks``):

.. code-block:: text

   PASS utilization 52.80% (cells, taps and macros over the core) against 53% +/- 1, 60047 placed standard cells, routed
   PASS SLVT 2164 of 60047 placed standard cells = 3.60% against 25% at most (area 2.6%), routed
   PASS hold buffers 8481, 541.9 of 9021.2 um2 standard-cell area = 6.01% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 344.5 ps, skew 70.5 ps (SS), ring_clk insertion 78.7 ps, skew 6.9 ps (SS); limits 350 and 80 ps; routed, parasitics extracted from the routed wires
   PASS expected ECO changes 3 (SRAM-input hold 0, register hold 0, slew 3; at least one each) against 2403, 4% of 60065 instances; routed, parasitics extracted from the routed wires, clocks propagated
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

Release 1.1's base had 9,869 hold buffers (7.34%) and 309.5 ps of insertion with 51.3 ps of skew (run 22,
:doc:`l06_clean_rebuilds`). This base has 1,388 hold buffers fewer, and 35 ps more insertion, 5.5 ps under the
limit; the latest sink is ``u_xbar0.g_bank[0].addr[6]``, behind its bank's address gate (earliest 274.1 ps).
The hold buffers by class
(``checks/hold_classes.tcl``, routed):

.. code-block:: text

   class                           buffers     ends   area um2  per end   % cells
   SRAM data                          2479     1821      160.3     1.36      1.78
   SRAM address                        193      133       12.8     1.45      0.14
   SRAM control                         30       26        1.9     1.15      0.02
   registers behind input ports       1525     2327      109.4     0.66      1.21
   scan shift                         3446     3097      205.3     1.11      2.28
   other register pairs                808     1527       52.3     0.53      0.58
   total                              8481               541.9               6.01

Sign-off on this layout, ``signoff run signoff/udine_ulgb.toml --only slack,clocks,electrical,power,ir``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        42 of 42 items passed, 192 s
   PASS  power        4 of 4 items passed, 269 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 764 s
   figures: power_mw=81.167 period_ns=0.941 setup_slack_ns=0.050437 hold_slack_ns=0.007885

Not judged here: the full sign-off of this layout and the ECO revision on it, which the clean rebuilds of
release 1.2 in :doc:`l06_clean_rebuilds` record, and the workload power by group, in
:doc:`p02_power_release_1_2`.
