l06 Clean rebuilds of both levels
=================================

Each run here is one ``make signoff`` in a fresh clone with ``build/`` linked to an empty cache folder, at eight
threads. It rebuilds synthesis, every layout stage of the base, the ECO revision on the routed base, and runs the
sign-off of each level and the project's checks on each.

Setup after the slew rounds
---------------------------

Run 16 missed setup at SS by 30.1 ps on one drain path:

.. code-block:: text

   u_drain.head[5]$_SDFFE_PP0P_/CLK at 0.3291 (clock_tap_5) ... u_drain.ifft_tdata[157]$_DFFE_PP_/D at 1.2140
   clock arrival at the capture 1.2175 - 0.941 (clock_tap_6 through one delay buffer)   slack -0.0301 (VIOLATED)

The launch was clocked about 53 ps after the capture, and the path ran through sixteen slew buffers along the south edge
that the post-route slew rounds had hung on nets routed round the southern banks, with no setup repair after the
last of them. Three changes followed. Route repair now repairs setup against a 20 ps margin in every round and once
more after the rounds (9cd530b), the drain's first mux stages no longer pack the channel mouths
(:doc:`l05_channel_mouths`), so no net needed double width after routing in runs 17 to 19, and the east strip's
tap was split, which moved the strip's clock arrival. The flow then read +29.3 ps at SS on extracted wires, above
the +15 ps aimed at, and sign-off +28.7 ps on the path ``ifft_tready`` to ``u_drain.ifft_tdata[178]``. Not checked:
which of the three changes gained how much, since they were judged together at route.

Run 17 (caca1a0)
----------------

The flow, with the hold and channel-mouth changes of :doc:`l04_hold_buffers` and :doc:`l05_channel_mouths`, took
four minutes from the netlist to the GDS. Detailed routing closed in 32 s, and no net needed double width after
routing. The flow read +63.0 ps of setup at SS and +8.3 ps of hold, and the hold buffers fell to 8,635 (6.50% of
the cell area). The ECO level's sign-off, which ran first, failed ``electrical`` on pins that the base had left
over 80 ps:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_ring_node._0656_/A 0.1841 ns (at most 0.08), load_slew121662/A 0.184 ns
   u_drain.ifft_tdata[210]$_DFFE_PP_/SI    0.080000    0.128545   -0.048545 (VIOLATED)
   clkbuf_leaf_0_clock_tap_8_out/A         0.080000    0.086494   -0.006494 (VIOLATED)

The first two are over 100 ps as well, so the base would have failed too, and its sign-off was stopped. The net
to ``u_ring_node._0656_`` is ``test_mode``'s, 125 um from an INVx1 at the south edge to the ring node's reset gate,
and the scan input of ``ifft_tdata[210]`` is a chain's first flop in the east strip, fed from its ``scan_in`` port.
Functional timing holds both pins constant, so the flow's repairs and slew checks, which lifted the case analysis
on ``scan_en`` alone, never timed them. They now lift it on ``scan_en``, ``test_mode`` and the scan inputs, and set
the mode's values again. The leaf buffers of the east strip's tap had 86 to 90 ps, over the ECO's 80 ps and in the
clock tree, which the ECO may not change. Double width on that net took off 3 ps, so the tap now drives one
buffer for each half of the strip. On the same netlist OpenSTA then found no pin over 100 ps and no clock pin over
80 ps on the flow's extraction, and the flow's setup fell to +29.3 ps.

Run 18 (940f640)
----------------

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 322 s
           fail pending/setup/func/SS: nothing fails under the pending row udine_ulgb:slack:setup/func/SS: remove the row
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 8993.3, recorded as 9263.2 (within 185)
           fail wire_length_um: 7.2045e+05, recorded as 6.7924e+05 (within 1.36e+04)
   SIGNOFF FAIL udine_ulgb (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the base passed but the pending rows of run 16, which no longer failed, and the record, whose
figures had moved with the fixes. The project's checks all passed. The ECO level, still with the first version of
its script, failed ``electrical``: 45 pins over 80 ps, the worst 152 ps at ``u_drain._3470_/B``, nets that its own
repair had made worse (:doc:`e01_eco_revision`).

.. list-table:: Base, run 16 against run 18
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - setup at SS, sign-off
     - -30.1 ps
     - +28.7 ps
   * - hold at FF, sign-off
     - +5.2 ps
     - +8.0 ps
   * - hold buffers (own check)
     - 12,744, 11.42%
     - 9,869, 7.34%
   * - placed standard cells
     - 62,771
     - 60,102
   * - standard-cell area
     - 9,342 um2
     - 8,993 um2
   * - clock insertion and skew at SS
     - 286.6 ps, 42.3 ps
     - 291.6 ps, 40.8 ps
   * - static IR drop
     - 2.30%
     - 2.29%

Run 19 (4c00c0f)
----------------

The pending rows of run 16 were taken out, and the run was started as ``make signoff SIGNOFF_FLAGS=--record`` so
that it writes its figures into ``runs/signoff.csv``. It took 80 minutes. The base's sign-off ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks:

.. code-block:: text

   PASS utilization 52.75% (cells, taps and macros over the core) against 53% +/- 1, 60102 placed standard cells, routed
   PASS SLVT 1201 of 60102 placed standard cells = 2.00% against 25% at most (area 1.5%), routed
   PASS hold buffers 9869, 659.9 of 8993.3 um2 standard-cell area = 7.34% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 309.5 ps, skew 51.3 ps (SS), ring_clk insertion 95.0 ps, skew 2.4 ps (SS)
   PASS expected ECO changes 5 (SRAM-input hold 0, register hold 0, slew 5; at least one each) against 2405
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

Runs 18 and 19 share the flow's inputs, and their final DEFs are the same byte for byte (compared without the
header). All 91 figures of the two base sign-off runs are equal but the bench's simulation time, so the base's
figures repeat at eight threads.

The ECO level of run 19, with its slew repair aimed 20% under 80 ps, changed 2,401 instances (3.99%) and left 30
pins over 80 ps at SS, the worst 156.6 ps, and its legalization moved two leaf buffers of tap 4 by 0.054 um, which
``frozen`` refused. Its sign-off was cut short at 419 s, after those two checks had failed and slack, equivalence,
placement, bench, coverage and crossings had passed, so it printed no verdict, and ``make signoff`` failed on that
level's status. The ECO is recorded in :doc:`e01_eco_revision`.

Not checked here: the base's sign-off with ``--release``, which is recorded in the release notes.


Run 20 (796b8bc)
----------------

Run 20 was the same command in a new clean clone, at the commit that carried the fourth ECO attempt
(``make signoff SIGNOFF_FLAGS=--record``, eight threads, 99 minutes). The base's sign-off and checks gave the same
lines as run 19, and the base rows that ``--record`` rewrote in ``runs/signoff.csv`` came out unchanged, so the
base repeats a third time:

.. code-block:: text

   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS hold buffers 9869, 659.9 of 8993.3 um2 standard-cell area = 7.34% against 10% at most, routed

It was the first run in which the ECO level's sign-off ran to its end:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 286 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  lvs          7 of 7 items passed, 399 s
   PASS  ir           2 of 2 items passed, 1085 s
           fail slew/func/SS: 21 pins over; worst u_drain._3344_/A2 0.147 ns (at most 0.08) [open: ...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row udine_ulgb_eco:record:run: remove the row
   SIGNOFF FAIL udine_ulgb_eco (not signed off): 28 passed; failed: record; open: electrical; not applicable: antenna, rebuilt, levels, faults

Everything but the transition limit passed at the ECO level, its setup at SS at +56.8 ps and its hold at FF at
+3.0 ps with 10 ps of uncertainty, and the project's checks passed on the ECO layout (hold buffers 7.33%, SLVT
2.11%, utilization 52.76%, scan shift 9 of 9). The record failed only because the pending row that said no ECO
row could be written was stale once ``--record`` wrote one; that row is taken out. The transition miss and the
attempts after this run are in :doc:`e01_eco_revision`.

Run 21 (e85e4e1)
----------------

Run 21 was the same command in a new clean clone, at the commit that carries the ECO's length caps and stronger
drivers (:doc:`e01_eco_revision`). The base's final DEF equals run 20's apart from its header, and the base's
sign-off and checks repeated run 19's figures. The ECO level ended:

.. code-block:: text

           fail slew/func/SS: 9 pins over; worst u_drain._3176_/B1 0.1232 ns (at most 0.08), u_drain._3637_/B1 0.1137 ns (at most 0.08) [open: ...]
   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   PASS utilization 52.78% (cells, taps and macros over the core) against 53% +/- 1, 60163 placed standard cells, routed
   PASS hold buffers 9865, 659.6 of 9010.6 um2 standard-cell area = 7.32% against 10% at most, routed
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged
   udine_ulgb_eco: sign-off and checks exit 0

and the base's:

.. code-block:: text

   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization 52.75% (cells, taps and macros over the core) against 53% +/- 1, 60102 placed standard cells, routed
   PASS hold buffers 9869, 659.9 of 8993.3 um2 standard-cell area = 7.34% against 10% at most, routed
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

``make signoff`` took 93 minutes and exited 0, since the ECO level's only miss was pending. Release 1.0 quotes run 21.

Run 22 (db36deb)
----------------

Run 22 was the same command in a new clean clone, at the commit whose ECO rounds read the layout as sign-off
extracts it (:doc:`e01_eco_revision`, attempt 9). The base's final DEF equals run 21's byte for byte, and the
base's sign-off and checks repeated its figures:

.. code-block:: text

   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization 52.75% (cells, taps and macros over the core) against 53% +/- 1, 60102 placed standard cells, routed
   PASS SLVT 1201 of 60102 placed standard cells = 2.00% against 25% at most (area 1.5%), routed
   PASS hold buffers 9869, 659.9 of 8993.3 um2 standard-cell area = 7.34% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 309.5 ps, skew 51.3 ps (SS), ring_clk insertion 95.0 ps, skew 2.4 ps (SS); limits 350 and 80 ps; routed, parasitics extracted from the routed wires
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

The ECO level ended ``SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, and its checks passed. ``make signoff`` took 100 minutes and exited 0, with both verdict lines:

.. code-block:: text

   SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 22 is the run that the README's table and the release notes quote.

Run 23 (70efcf9)
----------------

Run 23 repeated the command in a new clean clone on a new machine, at 70efcf9, which adds only run 22's recorded
figures to db36deb, so that the release runs of release 1.1 judge layouts built on this machine. It took 162
minutes, against run 22's 100, because the formal proofs of mutants 97 and 98 and one CI run shared the machine
with it. Both levels passed with run 22's figures, and ``--record`` left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   udine_ulgb_eco figures: setup_slack_ns=0.005367 hold_slack_ns=0.00297 eco_changed_percent=0.40431 cell_area_um2=9003
   udine_ulgb figures: setup_slack_ns=0.028719 hold_slack_ns=0.007969 cell_area_um2=8993.3 power_mw=132.03

The project's checks repeated run 22's lines on both layouts (utilization 52.75% and 52.77%, SLVT 2.00% and
2.07%, hold buffers 7.34% and 7.33%, clock insertion 309.5 ps and 309.6 ps, 9 of 9 scan chains), and the ECO's
own count is again 37 added, 128 resized (29 also moved) and 30 moved. Run 22's files are gone with its machine,
so run 23's layouts could be compared with it only by these figures. For later runs, their MD5 sums are:

.. code-block:: text

   6f64977945095f5646f6f15ba64f1f3d  udine_ulgb/6_final.def
   ec86fcc4dc512bce54d2a832a6fafe70  udine_ulgb/6_final.gds
   09ba29db1255c8b4fdbb64fb72ba6040  udine_ulgb/6_final.v
   e6826bffc445146386915ad179353fe2  udine_ulgb_eco/6_final.def
   77f0ea0750179fa2293dc206bc87ab8b  udine_ulgb_eco/6_final.gds
   de1d2c42865b0c38fe30cd5d92d9a8c1  udine_ulgb_eco/6_final.v

The release runs of release 1.1 judged these layouts in run 23's checkout at 6aa29e1, one after the other (32 and
31 minutes):

.. code-block:: text

   signoff run signoff/udine_ulgb_eco.toml --release -D base=build/udine_ulgb -D eco=build/udine_ulgb_eco --out build/release_eco
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/udine_ulgb.toml --release --out build/release_base
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS udine_ulgb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 24 (97a60bd), release 1.2
-----------------------------

Run 24 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a new clean clone at 97a60bd, the first clean
rebuild with the clock gates of release 1.2 (RTL of 407345f, flow of :doc:`l07_clock_gating`, ECO hold aim of
6 ps from :doc:`e01_eco_revision`). It took 47 minutes (2,845 s) and exited 0; a CI run of the same commit shared
the machine for its first 7 minutes. The base's final DEF and the ECO's final DEF equal those of the development
runs g15 and its ECO byte for byte. Both levels passed:

.. code-block:: text

   SIGNOFF PASS udine_ulgb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   udine_ulgb_eco figures: setup_slack_ns=0.050492 hold_slack_ns=0.006 eco_changed_percent=0.2981 cell_area_um2=9027.2 power_mw=81.167 cell_power_mw=20.068
   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   udine_ulgb figures: setup_slack_ns=0.050437 hold_slack_ns=0.007885 cell_area_um2=9021.2 power_mw=81.167 cell_power_mw=20.067 wire_length_um=8.2771e+05

Both power goals passed at both levels (``goals``: ``power_mw`` 81.2 against 100, ``cell_power_mw`` 20.1 against
22). Worst slack in ps from the sign-off of both levels, the base at its own 5 ps of hold uncertainty and the ECO at
10 ps; every path through an SRAM rests on the typical-only views, so those figures are estimates:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, ECO
     - Hold, base (5 ps)
     - Hold, ECO (10 ps)
   * - func SS
     - +50.4
     - +50.5
     - +21.8
     - +18.9
   * - func TT
     - +153.0
     - +153.0
     - +13.1
     - +10.6
   * - func FF
     - +208.0
     - +208.0
     - +7.9
     - +6.0
   * - shift SS
     - +596.2
     - +596.2
     - +21.8
     - +18.9

The worst setup at SS is the input path ``srs_tdata[81]`` to ``u_fifo_srs.g_entry[0].entry[81]`` at both levels.
The worst hold at FF is a scan connection in the bank channels: ``u_xbar0.g_bank[1].addr[5]`` to
``u_xbar0.g_bank[0].g_data[3].data_bits[25]`` in the base, and a capture register pair of ``u_xbar0.g_bank[1]`` in
the ECO revision. The worst data transition is 82.5 ps at SS in the base (limit 100) and 76.1 ps in the ECO
revision (limit 80). Sign-off's clock figures at SS: mean arrival 315.6 ps, skew 67.3 ps, port registers within
26.2 ps of the mean in functional mode (47 allowed), clock pin transition 51.3 ps at TT (60 allowed). Static drop
1.27% on VDD and 1.19% on VSS. The project's checks:

.. code-block:: text

   base
   PASS utilization 52.80% (cells, taps and macros over the core) against 53% +/- 1, 60047 placed standard cells, routed
   PASS SLVT 2164 of 60047 placed standard cells = 3.60% against 25% at most (area 2.6%), routed
   PASS hold buffers 8481, 541.9 of 9021.2 um2 standard-cell area = 6.01% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 344.5 ps, skew 70.5 ps (SS), ring_clk insertion 78.7 ps, skew 6.9 ps (SS); limits 350 and 80 ps; routed, parasitics extracted from the routed wires
   PASS expected ECO changes 3 (SRAM-input hold 0, register hold 0, slew 3; at least one each) against 2403, 4% of 60065 instances; routed, parasitics extracted from the routed wires, clocks propagated
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged
   ECO revision
   PASS utilization 52.81% (cells, taps and macros over the core) against 53% +/- 1, 60170 placed standard cells, routed
   PASS SLVT 2190 of 60170 placed standard cells = 3.64% against 25% at most (area 2.7%), routed
   PASS hold buffers 8591, 548.1 of 9027.2 um2 standard-cell area = 6.07% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 344.5 ps, skew 70.4 ps (SS), ring_clk insertion 78.7 ps, skew 6.9 ps (SS); limits 350 and 80 ps; routed, parasitics extracted from the routed wires
   PASS expected ECO changes 0 (SRAM-input hold 0, register hold 0, slew 0; at least one each) against 2408, 4% of 60188 instances; routed, parasitics extracted from the routed wires, clocks propagated
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

Against run 22 (release 1.1), the wire length grew from 720,450 to 827,711 um (15%), and insertion from 309.5 to
344.5 ps; which of the gating's changes (regions, gate clusters, 5,762 more repair buffers) takes how much
of the wire length was not measured. ``--record`` rewrote both levels' rows of
``runs/signoff.csv`` and added ``cell_power_mw``; commit 570e0e9 carries them. MD5 sums of the final files:

.. code-block:: text

   0d2ff0f9bbc678a7d9453cbfa2d328fe  udine_ulgb/6_final.def
   6f44a7b5a8c0a0eeec6052491df9ff66  udine_ulgb/6_final.gds
   59abecdb18e35cf8359b1d35c85d9b4b  udine_ulgb/6_final.v
   ee637eb57f9da9f8f9a592deaab49a31  udine_ulgb_eco/6_final.def
   741881f0fe3f93277f0616db2145efe3  udine_ulgb_eco/6_final.gds
   b3d891d7fe1b55a1272cb8123efb88d7  udine_ulgb_eco/6_final.v

.. image:: l07_routed.png
   :alt: Routed base of run 24, release 1.2: the floorplan of release 1.1 with the clock gates in the bank channels

Run 25 (570e0e9), release 1.2 repeated
--------------------------------------

Run 25 repeated the build in a new clean clone at 570e0e9, which adds only run 24's recorded figures to 97a60bd,
with ``make signoff THREADS=8`` and no ``--record``, so that each level's ``record`` check compares the run with
run 24's figures. It took 54 minutes (3,236 s) and exited 0; ``make views`` on run 24's layouts, a rebuild of
release 1.1's base and its power check shared the machine with it. Both levels passed with the record compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS udine_ulgb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of both levels equals run 24's, and the project's checks repeated run 24's lines on both layouts. The
final DEF and netlist of both levels equal run 24's byte for byte. The GDS files have the same length and differ
only in the date fields of their library and structure headers (213 records):

.. code-block:: text

   0d2ff0f9bbc678a7d9453cbfa2d328fe  udine_ulgb/6_final.def
   327b853b854ca09ebaad607a5574f322  udine_ulgb/6_final.gds
   59abecdb18e35cf8359b1d35c85d9b4b  udine_ulgb/6_final.v
   ee637eb57f9da9f8f9a592deaab49a31  udine_ulgb_eco/6_final.def
   a1c77cf3fc68d5784eb3ae5030d73d57  udine_ulgb_eco/6_final.gds
   b3d891d7fe1b55a1272cb8123efb88d7  udine_ulgb_eco/6_final.v

The release runs of release 1.2 judged run 25's layouts in run 25's checkout at 7ab9428, one after the other (17
and 13 minutes), while a CI run of ddf1c91 shared the machine:

.. code-block:: text

   signoff run signoff/udine_ulgb_eco.toml --release -D base=build/udine_ulgb -D eco=build/udine_ulgb_eco --out build/release_eco
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/udine_ulgb.toml --release --out build/release_base
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS udine_ulgb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Runs 26 and 26b (112624d and 2ff861f), release 1.3
---------------------------------------------------

Run 26 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a new clean clone at 112624d, the first clean
rebuild with the spare clusters of :doc:`l08_spare_cells` and with the fix revision of :doc:`f02_fix_layout`. It
took 79 minutes (4,745 s), a CI run of the same commit sharing the machine for its first 10. The base's final DEF
equals that of run s3 of :doc:`l08_spare_cells` byte for byte. The clone sat outside the project's folder, so the
lock check was not applicable there. The base and the stepping passed, and the fix failed on transition:

.. code-block:: text

   SIGNOFF PASS udine_ulgb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL udine_ulgb_fix (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
           fail slew/func/SS: 99 pins over; worst spare_x007_y186_or3_0/B 0.1203 ns (at most 0.08), u_ring_node._0651_/A1 0.1203 ns (at most 0.08)
   SIGNOFF PASS udine_ulgb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The fix had loaded weak drivers of the layout with its new branches (:doc:`f02_fix_layout`). Commit 2ff861f reads
them through spare buffer taps and chooses the ports' copies by distance to its spares. Run 26b pulled that commit
into the same clone and ran ``make signoff-fix SIGNOFF_FLAGS=--record THREADS=8``, which rebuilt the fix level
alone on run 26's stepping (the base's and the stepping's stages were unchanged) and wrote its figures:

.. code-block:: text

   SIGNOFF PASS udine_ulgb_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   udine_ulgb_fix figures: setup_slack_ns=0.074351 hold_slack_ns=0.005987 nets_rerouted=123 cells_added=0 cells_moved=0 power_mw=81.272 cell_power_mw=20.207

Every project check passed on the three layouts, among them the clock check (``clk`` insertion 331.0 ps and skew
65.9 ps at SS on each), the spare map (the fix's wired spares taken from its report) and the scan shift through
all nine chains. ``runs/signoff.csv`` took run 26's figures for the base and the stepping and run 26b's for the
fix (commit cb5fff0). The files of these layouts:

.. code-block:: text

   2b40caeacc751fd8f379a47c36f87ef9  udine_ulgb/6_final.def
   84e35113e99501119fc7cefb72b58952  udine_ulgb/6_final.v
   660cabf8bf54c8a03168dce26ca74ef8  udine_ulgb_eco/6_final.def
   79afa5d6f176aa8d0a4f414ccddc6e60  udine_ulgb_eco/6_final.v
   808b48e30af0482417e742a21984a718  udine_ulgb_fix/6_final.def
   04a270a9e314f27e4cf0e477b61c85a6  udine_ulgb_fix/6_final.v

Worst slack in ps from the sign-off of the three levels, the base at 5 ps of hold uncertainty and the stepping and
the fix at 10 ps; paths through an SRAM rest on the typical-only views, so those figures are estimates:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, stepping
     - Setup, fix
     - Hold, base
     - Hold, stepping
     - Hold, fix
   * - func SS
     - +74.4
     - +74.3
     - +74.4
     - +21.7
     - +17.0
     - +17.0
   * - func TT
     - +172.4
     - +172.4
     - +172.4
     - +11.9
     - +10.5
     - +10.5
   * - func FF
     - +224.8
     - +224.8
     - +224.8
     - +6.4
     - +6.0
     - +6.0
   * - shift SS
     - +708.3
     - +708.3
     - +708.3
     - +21.7
     - +17.0
     - +17.0

Run 27 (cb5fff0), the release run of release 1.3
------------------------------------------------

Run 27 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a new clean clone at cb5fff0, inside the project's
folder so that the lock check runs, with ``build/`` empty. Commit cb5fff0 adds runs 26 and 26b's recorded figures
to 2ff861f and the fix script's clean-up of 91f3f5b (the stepping's extraction, which no choice of the script
used, is no longer read). Each level ran with the release bars and its record compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS udine_ulgb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS udine_ulgb_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS udine_ulgb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's and the stepping's DEF and netlist equal run 26's byte for byte. The fix's netlist equals run 26b's,
and its DEF differs only in the routes of a few of its own nets: without the stepping's extraction loaded, the
router took other tracks for them (total wire 834,650.5 against 834,651.6 um, 4 vias fewer), and every figure of
the record agrees (workload power 81.2720 mW in both). The fix's log repeats run 26b's lines (51 gates, 17 taps,
123 nets touched, no violation after the first route round). Every project check passed on the three layouts, and make signoff exited 0.

.. code-block:: text

   2b40caeacc751fd8f379a47c36f87ef9  udine_ulgb/6_final.def
   84e35113e99501119fc7cefb72b58952  udine_ulgb/6_final.v
   660cabf8bf54c8a03168dce26ca74ef8  udine_ulgb_eco/6_final.def
   79afa5d6f176aa8d0a4f414ccddc6e60  udine_ulgb_eco/6_final.v
   a03b446bafb4ff56662d3333d25bf229  udine_ulgb_fix/6_final.def
   04a270a9e314f27e4cf0e477b61c85a6  udine_ulgb_fix/6_final.v

After run 27's start, d47f9fb reordered ``config_split``'s slots at equal levels in the fix's patched generator
(``runs/f01_fix_bench.rst``). Run 27 judged the fix with the earlier order. On run 26b's fix layout, with the
patched sources of d47f9fb, ``signoff run signoff/udine_ulgb_fix.toml --only lock,design,bench,coverage,mutants,gatesim``
passed every item: bench 16 of 16, coverage 3 of 3, mutants 27 of 30 and 17 of 20 (survivors 0, 4, 19, 95, 96
and 97, as the base's), gatesim 24 of 24.

Run 28 (96d40fe), release 1.4
-----------------------------

Run 28 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a new clean clone at 96d40fe, inside the project's
folder, with ``build/`` empty. It took 76 minutes (4,536 s). Its base's final DEF equals the one that the same flow
gave in the project's own build at 89ed799 (``687b026e8a1035fb8bc653d2c52bf75d``), whose trial stepping and fix
decided the release (:doc:`a02_repair_recovery`). Every level ended open on the two goals of release 1.4 alone,
which ``signoff/pending`` lists, and every project check passed on the three layouts:

.. code-block:: text

   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb_fix (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN udine_ulgb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail cell_power_mw: 19.664 (at most 18) [open: ...]
           fail cell_area_um2: 9054.7 (at most 8900) [open: ...]
   PASS clock tree at SS/TT/FF: clk insertion 341.7 ps, skew 68.8 ps (SS), ring_clk insertion 78.2 ps, skew 1.4 ps (SS)
   PASS hold buffers 8964, 581.4 of 9054.7 um2 standard-cell area = 6.42% against 10% at most, routed
   PASS utilization 52.85% (cells, taps and macros over the core) against 53% +/- 1, 59424 placed standard cells

``runs/signoff.csv`` took its figures (d5ae386). The routed power recovery gives the slack above its floor to area
and power, so the base's worst setup at SS fell from +74.4 to +8.5 ps, on ``u_drain.word[0]`` to
``u_xbar0.g_bank[7].addr[7]``. The worst hold at FF is a scan connection from ``u_xbar0.g_bank[4].g_data[1].data_bits[12]``
to a capture register of the same bank, at +7.6 ps. Worst slack in ps, the base at 5 ps of hold uncertainty and
the stepping and the fix at 10 ps; paths through an SRAM rest on the typical-only views, so those figures are
estimates:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, stepping
     - Setup, fix
     - Hold, base
     - Hold, stepping
     - Hold, fix
   * - func SS
     - +8.5
     - +8.5
     - +8.5
     - +22.8
     - +17.8
     - +17.8
   * - func TT
     - +146.9
     - +146.9
     - +146.9
     - +14.1
     - +11.2
     - +11.2
   * - func FF
     - +201.5
     - +201.5
     - +201.5
     - +7.6
     - +6.0
     - +6.0
   * - shift SS
     - +683.2
     - +683.2
     - +683.2
     - +22.8
     - +17.8
     - +17.8

The files of these layouts:

.. code-block:: text

   687b026e8a1035fb8bc653d2c52bf75d  udine_ulgb/6_final.def
   7304f7ac5c5ac5f10eb994b0c6ca62ff  udine_ulgb/6_final.v
   260da247d0a86cd77fff53d94b4c1407  udine_ulgb_eco/6_final.def
   9c70bcee3e8368d094e90bc1a2e4d650  udine_ulgb_eco/6_final.v
   1515168bba3d6bc74667c870c2f335d2  udine_ulgb_fix/6_final.def
   bf89d04b555bd0c7318fad9ab7f5986f  udine_ulgb_fix/6_final.v

The routed base of run 28:

.. image:: a02_routed.png

Run 29 (b9b650c), release 1.4 repeated with the release bars
------------------------------------------------------------

Run 29 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a new clean clone at b9b650c, inside the project's
folder with ``build/`` empty. Commit b9b650c adds run 28's recorded figures and the repair-recovery record to
96d40fe, with no change to the RTL, constraints, flow, ECO or fix scripts. Two CI runs shared the machine for about 25
of its minutes. Every level's record was compared and equal, and every level failed the release bars on the two goals
of release 1.4 alone, which ``signoff/pending`` lists and which the release bars do not allow to stand open:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL udine_ulgb_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL udine_ulgb_fix (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL udine_ulgb (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The six DEF and netlist files of the three levels equal run 28's byte for byte, and the project's checks repeated
run 28's lines on the three layouts. make signoff exited 2, on the release bars alone.
