e01 Hold and transition ECO
===========================

The next stepping raises the hold uncertainty from 5 to 10 ps and caps data transition at 80 ps instead of 100 ps.
The revision ``udine_ulgb_eco`` meets both by a script on the routed base (``make eco``), which reads
``6_final.odb`` of the base, the database that the base's sign-off judged as ``6_final.def``, and writes
``build/udine_ulgb_eco/6_final.{odb,def,v,gds}`` with its picture. It was tried on the routed base of run 16
(commit 03db386), the layout that the ``make signoff`` rebuild left, since the final base is not built yet.

What the script does
--------------------

``eco/eco_func.tcl`` takes the fill out, extracts the wires and times the base with the ECO's constraints
(``constraints/udine_ulgb_eco_func.sdc``). It then repairs slew against 80 ps less 5%, setup with a 5 ps margin
and hold at SS and FF with a 2 ps margin, 5 ps more on the input ports' minimum delay, and ``scan_en`` left free
so that shift paths count too. Repair may not move cells or touch the clock tree, and hold is mended only at the
ends that miss. For legalization every cell but the new and resized ones is locked. The nets of changed cells lose
their wires and are routed again inside an incremental global route. After routing, slew, setup and hold are
repaired again on the extracted wires (two rounds at most). ``eco/eco_shift.tcl`` repairs hold with the shift
constraints, ``eco/eco_final.tcl`` fills and writes the views, and ``eco/eco_report.py`` counts the changes by
class and compares slack with the base at SS, TT and FF. That was the first script; the sections below add, in
order, length caps and stronger drivers for the nets still over 80 ps, in up to nine rounds (attempts 5 to 7),
and parasitics from OpenROAD's extractor with the platform's cut resistances in every round, as sign-off extracts
them (attempt 9, the committed script).

What was found on the way
-------------------------

The base's hold repair puts 15 ps more on the registers behind input ports, because sign-off took port delays from
a different register than the flow did. At 10 ps that margin asked for 1,140 hold buffers and 280 resized cells
for 150 ends, most of them ring and stream inputs that sign-off passes. On run 16 the worst port path
(``ring_in_data[8]`` to ``u_ring_node.ring_out_data[8]``) read 5.8 ps of hold slack in the flow and 5.2 ps in
sign-off, so the ECO keeps 5 ps on ports. Even then, the plain hold repair padded every narrow end and took 525
buffers and 512 resized cells for 31 ends. Mending only the ends that miss, without sizing other cells down, took
8 buffers and 17 resized cells.

The first routes left 43 to 60 shorts and spacing faults that three more rounds on the faulty nets did not clear,
all at the pins of ``u_xbar1.g_bank[5]`` (x 223 to 237 um, y 0 to 17 um), where slew repair had upsized base
buffers. Two changes cleared them: a change of flavour alone, which keeps pins and outline, is not routed again,
and a later round takes the nets of every cell within 2 um of a fault as well.

Setup repair met the drain path to ``u_drain.ifft_tdata[157]`` (-44.7 ps in the flow, -30.1 ps in run 16's
sign-off) at +6.9 ps on estimated wires, but it was at -30.1 ps again once routed; a second round on the extracted
wires mended it. The first sign-off run on that result then failed ``electrical`` with 20 pins over 80 ps, the
worst at ``u_xbar0._07723_/B2`` (140 ps), behind a BUFx2 that setup repair had put on a long wire. The rounds
after routing now repair slew too. Giving the nets still over the limit double width, as the base does, made the
router's faults at bank 5 spread to 532 nets in three rounds without clearing, so that step was dropped.

What was run
------------

The base was a folder of links to run 16's files, and the ECO ran at commit 505de84 with four threads:

.. code-block:: none

   make eco THREADS=4 RESULTS_DIR=build/eco_dev/base ECO_DIR=build/eco_dev/eco -o build/eco_dev/base/6_final.odb
   signoff run signoff/udine_ulgb_eco.toml -D base=build/eco_dev/base -D eco=build/eco_dev/eco \
     --only frozen,equiv,slack,electrical,placement,goals --out build/eco_dev/so_core2

``-o`` keeps make from rebuilding the base, whose earlier stages are not in that folder. ``make eco`` took 10 min
22 s, of which the functional stage took about 9 min (three detailed routes of 2 to 4 min each), and the sign-off
run 4 min. It ended:

.. code-block:: none

   PASS  placement    4 of 4 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  frozen       5 of 5 items passed, 157 s
   FAIL  electrical   7 of 13 items passed, 235 s
           fail slew/func/SS: 6 pins over; worst load_slew128178/A 0.09543 ns (at most 0.08), load_slew128556/A 0.09064 ns (at most 0.08)
   PASS  slack        42 of 42 items passed, 237 s
   ERROR goals        5 of 6 items passed, 0 s
           error bench_fill_cycles: this run measured no figure bench_fill_cycles; ...
   figures: ... setup_slack_ns=0.024177 hold_slack_ns=0.003357 eco_changed_percent=0.68025

The goals error comes from the specification's fill goal, which needs the bench and so a whole run. ``equiv``
proved the ECO netlist against run 16's final netlist, which the configuration names as the synthesized one: 11,526
registers, 321 outputs and 2,372 macro inputs. ``frozen`` found logic, clock tree, pins, ports and outline
unchanged.

Changes
-------

The ECO's own count (``reports/eco_summary.rpt``), against the base's 62,789 standard cells and macros:

.. list-table::
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - slew
     - 88
     - 124
     - 124
   * - setup
     - 12
     - 13
     - 22
   * - hold
     - 8
     - 17
     - 0
   * - total
     - 108
     - 154
     - 146

Three resized cells also moved, so 408 instances changed (0.65%, against 2,511 allowed). Sign-off's ``frozen``
counted 108 added, 153 resized and 166 moved (0.68% of its placed cells). The moves are the repair commands' own:
slew repair shifts neighbours to make room for larger cells, and cells locked for legalization did not move.
The shift stage changed nothing.

Slack
-----

Worst slack in ps from sign-off, run 16 at its own 5 ps of hold uncertainty and the ECO at 10 ps. Every path
through an SRAM rests on the typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, base
     - Setup, ECO
     - Hold, base (5 ps)
     - Hold, ECO (10 ps)
   * - SS
     - -30.1
     - +24.2
     - +22.2
     - +17.2
   * - TT
     - +166.1
     - +167.8
     - +10.9
     - +8.5
   * - FF
     - +242.3
     - +243.8
     - +5.2
     - +3.4

Shift mode has the same hold figures and setup of +530.9, +652.6 and +721.3 ps. The flow's own timing, both
layouts under the ECO's constraints (``eco_timing_*.rpt``), gave setup -44.8 ps before and +8.0 ps after at SS, and
hold +1.2 ps before and +3.7 ps after at FF.

Open and unchecked
------------------

* Slew: six pins stay over 80 ps at SS, the worst ``load_slew128178/A`` at 95.4 ps. They are the inputs of base
  buffers at the far end of single-load nets that run round the southern banks, which the base could only widen.
  A cure that leaves bank 5's pins routable is still to be found.
* Hold buffers: ``make check-hold_buffers`` on the ECO gives 11.42% of the cell area, as on run 16's base, since
  the ECO adds 8 hold cells and takes none out. Utilization (53.33%) and SLVT share (1.28%) pass.
* Not run on the ECO: a whole sign-off (routing, DRC, LVS, antennas, clocks, IR drop and the rest), the project's
  clock tree, population and scan shift checks, and ``make signoff-eco`` itself, which starts a whole run.

On the bases of runs 18 and 19
------------------------------

The base changed after this trial (runs/l04, l05 and l06), and ``make signoff`` now builds the ECO on it. Four
attempts at the 80 ps limit are recorded here. The ECO's own count is ``reports/eco_summary.rpt``, against the
base's 60,120 instances (60,102 standard cells and 18 macros).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base, script
     - Slew repair aimed under 80 ps by
     - Instances changed
     - Pins over 80 ps at SS
   * - 1
     - run 16, 505de84
     - 5%
     - 408 (0.65%)
     - 6, worst 95.4 ps (sign-off)
   * - 2
     - run 18, 85ad586 (first script)
     - 5%
     - 209 (0.35%)
     - 45, worst 152.0 ps (sign-off)
   * - 3
     - run 19, 505de84
     - 20%
     - 2,401 (3.99%)
     - 30, worst 156.6 ps (sign-off)
   * - 4
     - run 18's layout, 505de84 with double width
     - 5%
     - 269 (0.45%)
     - 21, worst 147.0 ps (sign-off, ``--only``)

In attempt 2 the base had no pin over 100 ps and OpenSTA found 47 pins between 80 and 100 ps. The ECO's slew
repair then resized and moved drivers of those nets, and the reroute took some of them round the southern banks:
``u_drain._3470_/B`` went to 152 ps. The repair rounds on the extracted wires did not converge (31, then 33 to 36
nets over the limit after each round, in attempts 2 and 3). Aiming 20% under the limit, as the base aims under its
100 ps, made repair change ten times the instances, close to the 4% budget, and still left 30 pins over. It also
moved two leaf buffers of tap 4 by 0.054 um while legalizing the cells around them, which the frozen check refuses:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 419 s
           fail clock_tree: 2 changes: clkbuf_2_0__f_clock_tap_4_out (was BUFx12f_ASAP7_75t_L on
           clkbuf_1_0_0_clock_tap_4_out.Y at 131.49 177.39 MX, is ... at 131.436 177.39 MX), clkbuf_leaf_10_clock_tap_4_out

In run 19 the ECO level's sign-off was cut short at 419 s, after ``electrical`` and ``frozen`` had failed and
slack (42 of 42 items, both modes, three corners), equivalence with the base netlist, placement, bench, coverage
and crossings had passed, so it printed no verdict and wrote no row into ``runs/signoff.csv``. Run 19's own timing
of both layouts under the ECO's constraints gave setup +29.3 ps before and +10.1 ps after at SS, and hold +3.4 ps
before and +3.3 ps after at FF.

Attempt 4 keeps the 5% aim and adds rounds that give the nets still over the limit double width, as the base does
after routing. On run 16 that step had spread the router's faults at the mouth of the fourth southern channel,
which the base has cleared since (:doc:`l05_channel_mouths`). Three rounds gave 32, 18 and 15 nets double width, and the ECO took 55 minutes at eight
threads, most of it in incremental detailed routing. Setup rose from +29.3 to +47.9 ps at SS in the ECO's own
timing, and hold stayed at +3.3 ps at FF:

.. code-block:: text

   signoff run signoff/udine_ulgb_eco.toml -D base=build/base18 -D eco=build/udine_ulgb_eco \
     --only electrical,frozen,placement --out build/so_eco18c
   PASS  placement    4 of 4 items passed, 33 s
           fail slew/func/SS: 21 pins over; worst u_drain._3344_/A2 0.147 ns (at most 0.08)
           fail slew/func/TT: 11 pins over; worst u_drain._3344_/A2 0.1265 ns (at most 0.08)
           fail slew/func/FF: 11 pins over; worst u_drain._3344_/A2 0.1173 ns (at most 0.08)

The frozen check passed on everything it keeps, the clock tree included; it failed only on the pending row of
attempt 3, which no longer applied and was taken out. This is the committed script and the best of the four, but
it does not meet 80 ps, so the slew misses stand. The remaining nets need a change that the frozen base cannot
take here, such as a driver placed beside the far load, for which no row is free over the banks. This run was on
a copy of run 18's final files in the main checkout, not a ``make signoff``.

Run 20 (796b8bc) ran ``make signoff`` with attempt 4 from a clean checkout, the first whole sign-off of the ECO
level. Every check passed but the transition limit, which gave the same 21 pins as above, and a stale pending row
of the record (:doc:`l06_clean_rebuilds`).

Length caps and stronger drivers
--------------------------------

On run 20's base the nets over 80 ps are the drain's hand-offs between the southern pair channels, from x of 180
to 186 um to x of 225 to 234 um at y under 26 um. Their pins lie 40 to 50 um apart and their wires run 100 to
170 um. Over banks 3 and 4 only M5 to M7 are free and M6 is the one horizontal layer, the crossbar fills it near
the south edge, and the router climbs M5 to a free M6 track 20 to 50 um further north and back. The 3 um gap
between the banks of a pair has no rows, so no buffer can split such a net. The limits keep signals at M7 and
below. Among the 44 nets that OpenSTA put over 80 ps on the base, all but four (port and hold cells in the west)
are of this kind:

.. code-block:: text

   load_slew108700/A   99.4 ps  net123421  pins 42.2 um apart, wire 139.8 um  BUFx10 at (184.9, 6.1) to BUFx2 at (226.6, 5.5)
   u_drain._3236_/B1   92.5 ps  net122928  pins 46.0 um apart, wire 144.8 um  BUFx12f at (229.6, 10.9) to AO32x1 at (184.4, 11.8)

The place-and-route program can give a net a greatest length, which its routers serve first. A trial on run 20's
base gave the 44 nets a cap of 1.3 times their pins' half perimeter plus 10 um and routed them again: 14 nets
stayed over the limit, most of them nets that the capped ones had pushed north, and setup (+41.7 ps at SS) and hold
(+3.4 ps at FF) in the flow's timing did not change. Capping 175 nets at once, all those over 76 ps, left 23 over
after the first round, so the caps go only on the nets that break the limit.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Script, on run 20's base
     - Nets over 80 ps in the flow after each round
     - Instances changed
     - Pins over 80 ps at SS (sign-off ``--only``)
   * - 5
     - after the two repair rounds, up to three rounds of length caps, double width for a capped net over again
     - 32, 10, 7
     - 269 (0.45%)
     - 16, worst 145.1 ps
   * - 5b
     - as 5, five rounds
     - 32, 10, 7, 6, 7
     - 269 (0.45%)
     - 15, worst 127.7 ps
   * - 6
     - as 5b, and each buffer under x16 that drives a net over the limit becomes BUFx16f
     - 32, 20, 13, 4, 4
     - 323 (0.54%)
     - 9, worst 123.2 ps
   * - 7
     - as 6, seven rounds
     - 32, 20, 13, 4, 4, 3, 0
     - 324 (0.54%)
     - 5 (one net), worst 82.7 ps; none at TT and FF
   * - 8
     - as 7, and an eighth round that selects nets over 76 ps
     - 32, 20, 13, 4, 4, 3, 0, then 14 over 76 ps
     - 330 (0.55%)
     - 10, worst 143.4 ps; 2 at TT and FF

Caps alone stall at six or seven nets, since each round pushes as many others over as it mends, and most of the
pushed nets are driven by BUFx3 to BUFx5 that the base sized for 100 ps on a shorter route. Attempt 6 makes those
drivers BUFx16f. Their input nets are then routed again and some of them break the limit in the next round, so
the count falls more slowly at first and further in the end. Attempt 6 is the committed script. In sign-off at SS
it leaves:

.. code-block:: text

   u_drain._3176_/B1     0.080000    0.123220   -0.043220 (VIOLATED)
   u_drain._3637_/B1     0.080000    0.113749   -0.033749 (VIOLATED)
   load_slew123593/A     0.080000    0.093312   -0.013312 (VIOLATED)
   load_slew102725/Y     0.080000    0.087198   -0.007198 (VIOLATED)
   u_xbar0._08927_/A3    0.080000    0.082659   -0.002659 (VIOLATED)

The first two are driven by a BUFx5 and a BUFx4 that the fifth round's reroute pushed over, with no round left to
strengthen them. The last is a crossbar net in the north whose BUFx2 reads 79.2 ps in the flow and 82.7 ps in
sign-off, whose extraction reads 3 to 4% higher on these wires. Setup rose from +29.3 to +47.9 ps at SS in the
ECO's own timing, hold stayed at +3.4 ps at FF, and frozen and slack passed.

Attempt 7 is attempt 6 with seven rounds in place of five, on the same base at eight threads. The sixth round
strengthened and capped the three nets left over, and the seventh found none over 80 ps in the flow, so the loop
ended. It changed 324 instances (0.54%), and setup and hold in the flow did not move. Sign-off (``--only
electrical,frozen,slack``) passed frozen and slack, met 80 ps at TT and FF, and left one net at SS:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_xbar0._08927_/A3 0.08266 ns (at most 0.08), u_xbar0._08927_/A2 0.08266 ns (at most 0.08)

That is the crossbar net above, driven by a BUFx2 (``load_slew122493``), which the flow's extraction puts at
79.2 ps and sign-off's at 82.7 ps. The length rounds select their nets at the limit itself, so a net this close
escapes them.

Attempt 8 added an eighth round that selected its nets at 5% under the limit, as the first repair rounds do. It
took 14 nets between 76 and 80 ps, changed 330 instances (0.55%), and made the result worse: sign-off gave 10 pins
over at SS, worst 143.4 ps at ``u_drain._3324_/C1``, and 2 at TT and FF, because the reroute of that round pushed
other drain nets over with no round left to mend them. A margin round needs rounds at the limit after it, each
about five minutes of detailed routing. Attempt 8 was not committed.

After run 21 the committed script took seven rounds (attempt 7), and the misses stood in ``signoff/pending`` with
the figures of attempt 7, one net at SS. Runs of this script repeat at a fixed thread count: run 21's ECO DEF
equals attempt 6's.

Attempt 9: the rounds on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gap between the flow's 79.2 ps and sign-off's 82.7 ps on attempt 7's layout has one cause. Sign-off extracts
with OpenROAD's extractor, the platform's ``rcx_patterns.rules``, and the cut resistances of the platform's
``setRC.tcl`` (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), which the technology LEF lacks. The
place-and-route program's own extraction of the same layout gives no resistance to a via: setting the cut
resistances in its database left its SPEF byte for byte the same. OpenROAD's extractor, run on attempt 7's DEF
with those resistances (``eco/eco_extract.tcl``, 45 s), and read back into the flow's timer, gave the same five
pins as sign-off:

.. code-block:: text

   u_xbar0._08927_/A3                     80.00   82.74   -2.74 (VIOLATED)
   u_xbar0._08927_/A2                     80.00   82.73   -2.73 (VIOLATED)
   u_xbar0._08960_/A1                     80.00   82.70   -2.70 (VIOLATED)
   u_xbar0._08967_/A1                     80.00   82.59   -2.59 (VIOLATED)
   load_slew122493/Y                      80.00   80.13   -0.13 (VIOLATED)

against sign-off's 82.66 ps at ``u_xbar0._08927_/A3``. Nets that climb to M5 and M6 over the banks cross many
cuts, so the difference falls on the very nets that the rounds select. Attempt 9 (commit b674532) reads every
round's parasitics that way: ``eco_read_extraction`` writes the round's DEF, extracts it in OpenROAD and reads the
SPEF at both corners. The rounds and their selection at the limit are those of attempt 7, with up to nine length
rounds. On run 20's base at eight threads (43 minutes), the first repair rounds found 32 and 26 nets over 80 ps,
and the length rounds 27, 9, 2, 2, 1, 1, 1 and 2; the ninth found none. The ECO's own count:

.. list-table::
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - slew
     - 35
     - 127
     - 30
   * - setup
     - 0
     - 1
     - 0
   * - hold
     - 2
     - 0
     - 0
   * - total
     - 37
     - 128
     - 30

Of the resized cells 29 also moved, so 195 of 60,120 instances changed (0.32%). Sign-off ``--only
electrical,frozen,slack`` on that layout passed frozen and slack, and every slew item at SS, TT and FF; its only
failures were the two pending rows of attempt 7, which nothing failed under any more:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 265 s
           fail pending/slew/func/SS: nothing fails under the pending row udine_ulgb_eco:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row udine_ulgb_eco:electrical:slew/shift/SS: remove the row
   PASS  slack        42 of 42 items passed, 267 s
   figures: period_ns=0.941 setup_slack_ns=0.005367 hold_slack_ns=0.00297

The rows went (db36deb). Setup at SS fell from attempt 7's +53.3 ps to +5.4 ps, still met. The worst path runs
from ``ifft_tready`` to ``u_drain.ifft_tdata[166]`` through buffers that this ECO's slew repair added
(``load_slew128228``, a BUFx16f, drives a long wire to the BUFx2 ``load_slew128234``, 57.5 ps), and the setup
repair, which aims 5 ps over zero, resized one cell on it. The flow read the same path at +5.2 ps, so the rounds
now see the margin that sign-off sees.


Run 21
------

Run 21 built the committed script from a clean checkout at e85e4e1 (``make signoff SIGNOFF_FLAGS=--record``, eight
threads). Its base DEF equals run 20's and its ECO DEF equals that of attempt 6, so the figures of attempt 6 are
those of run 21. The ECO's own count (``reports/eco_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - slew
     - 57
     - 215
     - 46
   * - setup
     - 0
     - 0
     - 0
   * - hold
     - 4
     - 0
     - 1
   * - total
     - 61
     - 215
     - 47

.. image:: e01_eco_routed.png
   :alt: Routed ECO revision of run 21, the same floorplan as the base

Of the resized cells 51 also moved, so 323 of the base's 60,120 instances changed (0.54%, against 2,404 allowed).
Sign-off's ``frozen`` counted 61 added, 215 resized and 131 moved, and the ECO level's ``eco_changed_percent``
goal passed at 0.68%. No clock buffer changed.

Worst slack in ps from run 21's sign-off of both levels, the base at its own 5 ps of hold uncertainty and the ECO at
10 ps. Every path through an SRAM rests on the typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, ECO
     - Hold, base (5 ps)
     - Hold, ECO (10 ps)
   * - func SS
     - +28.7
     - +52.9
     - +23.4
     - +18.4
   * - func TT
     - +154.4
     - +163.7
     - +12.8
     - +7.9
   * - func FF
     - +216.3
     - +215.9
     - +8.0
     - +3.0
   * - shift SS
     - +663.4
     - +663.4
     - +23.4
     - +18.4

Under the ECO's constraints the flow's own timing gave the base +29.3 ps of setup at SS and +3.4 ps of hold at FF,
and the ECO +47.9 ps and +3.4 ps. The hold figures come from the same pair of FIFO entries in both levels, which
the ECO does not touch: 5 ps more uncertainty takes 5 ps off them.


Run 22
------

Run 22 built attempt 9's script from a clean checkout at db36deb (``make signoff SIGNOFF_FLAGS=--record``, eight
threads, 100 minutes). Its base DEF equals runs 20 and 21's, and its ECO DEF equals that of attempt 9's trial on
that base, byte for byte, so the trial's counts and slack are those of run 22. The ECO level ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        42 of 42 items passed, 287 s
   PASS  frozen       5 of 5 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS utilization 52.77% (cells, taps and macros over the core) against 53% +/- 1, 60139 placed standard cells, routed
   PASS SLVT 1242 of 60139 placed standard cells = 2.07% against 25% at most (area 1.6%), routed
   PASS hold buffers 9864, 659.6 of 9003.0 um2 standard-cell area = 7.33% against 10% at most, routed
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged
   udine_ulgb_eco: sign-off and checks exit 0

The ECO's own count (``reports/eco_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - slew
     - 35
     - 127
     - 30
   * - setup
     - 0
     - 1
     - 0
   * - hold
     - 2
     - 0
     - 0
   * - total
     - 37
     - 128
     - 30

.. image:: e01_eco_routed.png
   :alt: Routed ECO revision of run 22, the same floorplan as the base

Of the resized cells 29 also moved, so 195 of the base's 60,120 instances changed (0.32%, against 2,404 allowed).
Sign-off's ``eco_changed_percent`` goal passed at 0.40%. No clock buffer changed, and ``frozen`` found logic, clock
tree, pins, ports and outline unchanged. The worst data transition is 79.5 ps at SS, 75.9 ps at TT and 74.4 ps at
FF, all at ``load_slew128224/A``; clock pins reach 33.6 ps at TT.

Worst slack in ps from run 22's sign-off of both levels, the base at its own 5 ps of hold uncertainty and the ECO at
10 ps. Every path through an SRAM rests on the typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, ECO
     - Hold, base (5 ps)
     - Hold, ECO (10 ps)
   * - func SS
     - +28.7
     - +5.4
     - +23.4
     - +18.4
   * - func TT
     - +154.4
     - +132.4
     - +12.8
     - +7.8
   * - func FF
     - +216.3
     - +201.4
     - +8.0
     - +3.0
   * - shift SS
     - +663.4
     - +663.4
     - +23.4
     - +18.4

The ECO's setup at SS is its thinnest margin: the path from ``ifft_tready`` to ``u_drain.ifft_tdata[166]`` through
the buffers that its slew repair added (attempt 9 above). Under the ECO's constraints the flow's own timing, on the
place-and-route program's extraction, gave the base +29.3 ps of setup at SS and +3.4 ps of hold at FF, and the ECO
+5.2 ps and +3.4 ps. The hold figures come from the same pair of FIFO entries in both levels, which the ECO does
not touch.

Release 1.2
-----------

Release 1.2's base (:doc:`l07_clock_gating`, run g15 at 0045b7d) takes the same script. On it the first route
leaves one net over 80 ps, the first repair round on the extracted wires mends it, and no length round is needed.
The ECO's flow timing (``reports/eco_summary.rpt``) at the two hold aims, both at eight threads on run g15's base:

.. list-table::
   :header-rows: 1

   * - Hold aim
     - Added
     - Resized
     - Changed instances
     - Setup SS (flow)
     - Hold FF, 10 ps (flow)
     - Sign-off ``--only``
   * - 2 ps (0045b7d)
     - 12
     - 56
     - 68 (0.11%)
     - +49.2
     - +2.5
     - electrical, slack and frozen pass
   * - 6 ps (01f6906)
     - 123
     - 56
     - 179 (0.30%)
     - +49.2
     - +6.0
     - electrical, slack and frozen pass; setup +50.5 ps, hold +6.0 ps

Release 1.1's margins were setup +5.4 ps at SS, on ``ifft_tready`` through the ECO's slew buffers, and hold
+3.0 ps at FF. On the new base the slew repair adds 9 buffers and resizes 49 cells, against 35 and 127, and
setup stays at the base's +49.2 ps, where release 1.1's base had +28.7 ps at sign-off and its ECO lost 23 ps
of it. Hold was the thin one: at the 2 ps aim it stood 0.5 ps over its aim. Aimed at
6 ps, the ECO adds 111 hold buffers more and reaches +6.0 ps, still far inside the 4% budget (2,402 instances),
so the committed aim is 6 ps.

Time per round
~~~~~~~~~~~~~~

Each detailed route of the ECO already routes only the nets whose wires a round took away: the place-and-route
program keeps every sound wire, moving a neighbour's only to make way. Each round's wall time, printed in the
ECO's log since 501b02b:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1's base (run 20, attempt 9)
     - Run g15's base, 0045b7d
     - Run g15's base, 01f6906
   * - first route, detailed routing
     - not logged
     - 1.8 s
     - 2.2 s
   * - repair round 1, detailed routing
     - not logged
     - 1.9 s
     - 1.5 s
   * - length rounds
     - eight, about five minutes of detailed routing each (attempt 8 above)
     - none needed
     - none needed
   * - extractions of the functional stage
     - one a round
     - 5, 24.5 to 32.6 s each
     - 3, 31.0 to 36.1 s each; two of an unchanged layout are skipped
   * - ``make eco`` in all
     - 43 minutes at eight threads
     - 3 min 47 s
     - 3 min 12 s

On release 1.1's base the time went into the length rounds' routes, which the new base does not need. The
remaining time is extraction. Both runs on run g15's base shared the machine with a partial sign-off. The ECO DEF of
01f6906 equals that of its trial without the skipped extractions byte for byte
(``ee637eb57f9da9f8f9a592deaab49a31``). Limiting the routes further, by stopping each route early and leaving
its last violations to the next round, is not in the flow: with routes of about 2 s there is nothing to gain on
this base.

Run 24
~~~~~~

Run 24, the clean rebuild of release 1.2 at 97a60bd (:doc:`l06_clean_rebuilds`), built this script on the same
base; its ECO DEF equals that of the trial at 01f6906 byte for byte. The ECO level ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  frozen       5 of 5 items passed, 220 s
   PASS  power        4 of 4 items passed, 504 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals: power_mw 81.167 (at most 100), cell_power_mw 20.068 (at most 22), eco_changed_percent 0.2981 (at most 4)
   frozen: logic, clock_tree, pins, ports, outline 0 changes

The ECO's own count is 123 added (9 slew, 114 hold) and 56 resized (49 slew, 7 hold), none moved: 179 of the
base's 60,065 instances (0.30%). Setup at SS is +50.5 ps, on the input path ``srs_tdata[81]`` into the SRS FIFO,
the base's own worst path; hold at FF is +6.0 ps with 10 ps of uncertainty, on a pair of capture registers of
``u_xbar0.g_bank[1]``; the worst data transition is 76.1 ps at SS, 71.3 ps at TT and 71.1 ps at FF. Release 1.1's
two thin margins, +5.4 ps of setup and +3.0 ps of hold, are now +50.5 ps and +6.0 ps.

.. image:: e01_eco_routed_1_2.png
   :alt: Routed ECO revision of run 24, release 1.2
