l11 Clock-net transition: the hub's place and a check of every clock net
========================================================================

The specification caps transition at 60 ps on clock nets. Sign-off judges clock slew at the registers' clock
pins alone, at TT, and holds the trunk to the data limit, so the input of ``clock_trunk_east`` stood at 69.4 ps
at TT in release 1.6's stepping with no project check to see it. We added one (``checks/clock_slew.py``, run by
``make checks`` on all three revisions) and moved the clock hub. Every layout run below is ``make gds
THREADS=8`` in the same build folder, from synthesis for run 36 and from the clock tree on for the others.
Figures are on OpenROAD's extraction of the routed wires, as the other layout checks read them.

The check
---------

``checks/clock_slew.py`` walks each clock's tree from its port (``clk``, ``ring_clk``) through buffers,
inverters and clock gates (CLK to GCLK) down to the register and SRAM clock pins, and reads the worse of rise
and fall at every driver and load pin of every net on the way, at SS, TT and FF. The scan shift clock is
``clk`` through the same tree, so it is covered too. It fails above the limit, on a corner that did not run, a
line of the timer's output that it cannot read, and on a clocked register that the walk did not reach. On the
layouts below it walked 727 to 735 nets and about 12,800 pins of ``clk``, and 13 nets and 206 pins of
``ring_clk``.

Run 36, a clean rebuild of release 1.6 (65a8596), failed it:

.. code-block:: text

   fail SS: clock_trunk_east/A (BUFx16f_ASAP7_75t_L, load on clock_trunk_hub_out) 67.8 ps, over 60
   fail TT: clock_trunk_east/A (BUFx16f_ASAP7_75t_L, load on clock_trunk_hub_out) 62.3 ps, over 60
   fail FF: clock_trunk_east/A (BUFx16f_ASAP7_75t_L, load on clock_trunk_hub_out) 60.3 ps, over 60
   FAIL clock-net transition at SS/TT/FF: clk 67.8 ps (SS, clock_trunk_east/A), ring_clk 22.8 ps (SS,
   clkbuf_0_ring_clk/A); limit 60 ps; routed, parasitics read from build/checks/before_clock_slew/CORNER.spef

Run 36 repeats run 35's clock figures exactly (insertion 335.5 ps, skew 60.5 ps at SS). ``tests/check_faults.py``
keeps three faults for the check: the sinks of ten leaf nets joined onto one buffer, a limit of 30 ps given on a
sound layout, and a corner that has no libraries.

Cause
-----

The hub stood 6 um west of the banks and drove two loads on the channel's centre line, ``clock_trunk_west``
48 um to the west and ``clock_trunk_east`` 116 um to the east, the latter at the middle of the channel taps.
The trunk's rule asks for twice the width, but the router drew every trunk wire at the least width of M6 and
M7, since that layer's table of widths has no such width. The extraction gives the east leg 1.42 kOhm and the
net 27.2 fF, about 12 ohm/um. The hub's own output switched in 32 ps and the far end of the east leg in 68 ps at
SS. The east branch then drove 175 um of wire back west to the first channel's tap (``clock_tap_4``, 29 um from
the hub) and east to the strip, 57.3 ps at the first tap's input. The northern SRAM feeds stood at their clock
pins on the core's north edge, 98 um from their taps, and the feed on ``clock_tap_5_out`` read 56.9 ps.

Attempts
--------

Run 37 put a repeater halfway between the hub and the east branch. The east branch's input fell to 29.8 ps, but
the east taps took one stage more, the insertion reached 350.4 ps at SS (over 350) and setup at SS in the flow's
final report fell to -25.0 ps. The feed on ``clock_tap_5_out`` routed differently and read 62.0 ps.

Run 38 placed that buffer (``clock_trunk_middle``) between the first two channel taps, hung the first channel's
tap on it and stood the east branch at the middle of the taps beyond, and placed each SRAM feed halfway from its
tap to its SRAMs. Every clock net met the check, 54.8 ps at worst, and the insertion was 343.0 ps, but the skew
grew to 70.5 ps and setup fell to -32.1 ps (``u_drain.word[1]`` to the PUCCH mapper's write port, launched 21 ps
later than in run 36 and captured 14 ps later).

Run 39 took the extra stage out again. The hub stands halfway between the two branch buffers (x 138.2 um
instead of 104.0 um), about 82 um from each, and the first channel's tap, which the hub's net passes, hangs on
that net. The east branch keeps its place and drives the four other taps, 128 um of wire instead of 175. The
total wire from the root to each channel tap is the same as before, split into more even legs, and the SRAM
feeds stay halfway. Every clock net met the check (trunk 51.8 ps at worst) with setup at +18.4 ps, but the skew
read 80.1 ps at SS: the first channel's tap, a stage ahead, got two delay stages, and its southern SRAMs, clocked
about 60 ps ahead of its registers by design, came 30 ps ahead of every register (245.8 ps).

Run 40 rounds that tap's delay stages up, three instead of two. Its southern SRAMs moved to 258.7 ps, the
skew to 63.9 ps, and every other figure held (below).

Figures
-------

Run 40's check reads 49.0 ps at ``clock_trunk_east/A``, 48.4 ps at ``clock_tap_8/A`` and 46.6 ps at
``clock_trunk_hub/A`` at SS. Its worst clock pin is a leaf of the crossbar's data registers:

.. code-block:: text

   worst nets at SS:
        55.3 ps  u_xbar0._2205_   u_xbar0.g_bank\[7\].g_data\[0\].data_bits\[25\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk)
   PASS clock-net transition at SS/TT/FF: clk 55.3 ps (SS, u_xbar0.g_bank\[7\].g_data\[0\].data_bits\[25\]$_DFF_P_/CLK),
   ring_clk 22.4 ps (SS, clkbuf_0_ring_clk/A); limit 60 ps; routed, parasitics extracted from the routed wires
   PASS clock tree at SS/TT/FF: clk insertion 322.7 ps, skew 63.9 ps (SS), ring_clk insertion 81.8 ps, skew 2.1 ps
   (FF); limits 350 and 80 ps; routed

.. list-table:: Base layout, clock figures at SS unless named (project checks), timing from the flow's final report
   :header-rows: 1

   * - Figure
     - Run 36 (before)
     - Run 37
     - Run 38
     - Run 39
     - Run 40 (after)
   * - ``clock_trunk_east/A``, SS, TT, FF (ps)
     - 67.8, 62.3, 60.3
     - 29.8 (SS)
     - 43.1, 37.5, 35.2
     - 51.8, 44.2, 41.0
     - 49.0, 41.8, 38.7
   * - worst trunk or tap net (ps)
     - 67.8
     - 62.0 (``clock_tap_5_sram_north/A``)
     - 47.8 (``clock_tap_5/A``)
     - 51.8
     - 49.0
   * - worst clock pin, SS, TT, FF (ps)
     - 67.8, 62.3, 60.3
     - 62.0, 56.1, not kept
     - 54.8, 39.7, not kept
     - 56.3, 44.2, 41.9
     - 55.3, 42.3, 40.7
   * - ``clk`` insertion, skew (ps)
     - 335.5, 60.5
     - 350.4, 61.6
     - 343.0, 70.5
     - 325.9, 80.1
     - 322.7, 63.9
   * - setup WNS, hold WNS (ps)
     - +7.6, +8.4
     - -25.0, +8.3
     - -32.1, +8.0
     - +18.4, +7.9
     - +18.3, +7.7
   * - standard cells, area (um2)
     - 59,638, 9,004.4
     - 59,714, 9,027.8
     - 59,339, 8,999.2
     - 59,580, 9,001.5
     - 59,344, 8,996.3
   * - ``make gds`` time
     - 7 min 16 s (from synthesis)
     - 5 min 24 s
     - 7 min 53 s
     - 5 min 42 s
     - 7 min 0 s

Run 40's northern SRAM feeds read 32 to 41 ps at SS, against 57 to 62 ps with the feeds at their pins. The check
took 2.5 to 5 minutes a layout for the three corners, most of it the extraction and the timer's update.

The stepping
------------

``make eco THREADS=8`` on run 40's base took about 3 minutes. It changed 122 of 59,362 instances (0.21%, 115 of
them for hold, no spare), with setup at +18.3 ps at SS and hold at +5.5 ps at FF under 10 ps of uncertainty in its
own report. The check on its layout, with the stepping's constraints, read the base's figures (4 minutes):

.. code-block:: text

   PASS clock-net transition at SS/TT/FF: clk 55.3 ps (SS, u_xbar0.g_bank\[7\].g_data\[0\].data_bits\[25\]$_DFF_P_/CLK),
   ring_clk 22.4 ps (SS, clkbuf_0_ring_clk/A); limit 60 ps; routed, parasitics extracted from the routed wires

On release 1.7's netlist
------------------------

Runs 36 to 40 ran on release 1.6's RTL. Run 41 was the first clean ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` of release 1.7 (commit 7b2f5b7, RTL of 7891233). Its stepping ended ``SIGNOFF OPEN udine_ulgb_eco: 28
passed; open: goals``, and the clock-net check passed on it at 59.6 ps (SS, a gated leaf net of the crossbar's
data registers, ``u_xbar0._2202_``), but the project's clock-tree check failed:

.. code-block:: text

   fail SS clk: skew 85.4 ps from u_xbar1.g_bank[0].u_ram.u_sram/clk to u_xbar1.g_bank[5].ce$_SDFF_PP0_/CLK, over 80

On the new netlist the hub's tap (``clock_tap_4``) read 297.9 ps against the latest tap's 335.8 ps at the tree
builder's estimate, so the rounded-up count gave it two delay stages where run 40 had three. Its SRAMs were the
tree's earliest sinks, 243.0 ps, about 18 ps ahead of the next tap's SRAMs. We stopped run 41 there, before the
fix revision and the base were judged. Commit 9d6a53e gives the hub's tap one stage more than its registers ask
for. By run 41's own arrivals that moves the tap's sinks about 18 ps later, the skew to about 72 ps and the
insertion to about 331 ps.

Run 42 is the record run of release 1.7, one clean ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
9d6a53e:

.. code-block:: text

   SIGNOFF OPEN udine_ulgb_eco (not signed off): 28 passed; open: goals
   SIGNOFF OPEN udine_ulgb_fix (not signed off): 28 passed; open: goals
   SIGNOFF OPEN udine_ulgb (not signed off): 27 passed; open: goals
   PASS clock tree at SS/TT/FF: clk insertion 329.9 ps, skew 72.3 ps (SS), ring_clk insertion 82.3 ps, skew 1.6 ps (FF)
   PASS clock-net transition at SS/TT/FF: clk 58.7 ps (SS, u_xbar0.g_bank\[6\].g_data\[2\].data_bits\[2\]$_DFF_P_/CLK),
   ring_clk 22.2 ps (SS, clkbuf_0_ring_clk/A); limit 60 ps

The hub's tap now has three delay stages. Every other project check passed on the three layouts. The trunk's east
branch reads 47.6 ps at SS, 40.2 ps at TT and 37.1 ps at FF on the stepping, and the worst clock nets are the gated
leaf nets of the crossbar's data registers, 58.7 ps at SS, which the clock gates drive and the tree builder left as
they were. Sign-off's own clock check reads 46.3 ps at the registers' clock pins at TT.

.. list-table:: Release 1.7's record run against release 1.6's, at SS unless named
   :header-rows: 1

   * - Figure
     - Run 35 (release 1.6)
     - Run 42 (release 1.7)
   * - worst clock net (own check)
     - not checked; ``clock_trunk_east/A`` 69.4 ps at TT in sign-off
     - 58.7 ps
   * - ``clk`` insertion, skew (own check)
     - 335.5, 60.5 ps
     - 329.9, 72.3 ps
   * - setup, base, stepping, fix
     - +24.4, +24.4, +23.8 ps
     - +8.2, +7.5, +7.5 ps
   * - hold at FF, base, stepping, fix
     - +8.0, +6.1, +6.0 ps
     - +7.8, +6.1, +6.1 ps
   * - worst data pin, base, stepping, fix
     - 99.4, 76.5, 76.5 ps
     - 97.3, 76.6, 79.5 ps
   * - standard cells, area (base)
     - 59,638, 9,004.4 um2
     - 61,635, 9,150.2 um2

The setup margin went with the new netlist and tree: the worst path is now ``u_drain.word[2]`` to
``u_xbar0.g_bank[7].g_data[3].data_bits[6]``, between registers, where run 35's was the reset path to
``ifft_tvalid`` (now +52.9 ps). The base holds about 1,950 more slew and setup buffers than run 40, which had
release 1.6's RTL and the new tree (14,984 against 13,028 by ``checks/utilization.py``); where they sit was not
traced. The fix revision's worst data pin, 79.5 ps at SS at an input of the spare AOI22 that decodes
``ring_in_data[33]``, is 0.5 ps inside the stepping's limit.

Not checked
-----------

The leaf nets behind the crossbar's clock gates, built by the tree builder, are now the worst clock nets (58.7 ps
at SS in run 42) and were not changed. The trunk's double-width rule still stands in ``flow/cts.tcl`` and still
gives no wider wire, and no trunk net was tried on a width that M6's table holds (0.16 um). No fault test plants an
unreadable line of the timer's output, which the check fails on by its code alone. The delay stages of the hub's
tap rest on the tree builder's estimate of each tap's arrival, so a netlist that moves them can move the skew
again; the clock-tree check, which runs on every revision, is what catches it.
