Integration notes
=================

Udine-ULGB builds the uplink resource grid of one carrier, so the modem holds two instances of it, one per uplink
carrier. Both are the same hard block with the same GDS, abstract and timing models. Each instance takes its
carrier's PUSCH, reference, PUCCH, SRS and descriptor streams and sends finished OFDM symbols to that carrier's
IFFT. Besides clocks, resets and supply, the two instances share only the modem's configuration ring. The die is
317.52 x 200.88 um, signals use M1 to M7, and the supply pins are straps on M9.

Release 1.7's record run is run 42 (commit 9d6a53e), one clean ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. Its
stepping and its fix revision ended ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`` and the same for
``udine_ulgb_fix``, open only on the two goals of release 1.4, standard-cell power and area, and our own checks passed
on the stepping's layout. The base's sign-off had not ended when this page was last updated. Figures of the stepping
and the fix revision that name run 42 are therefore release 1.7's, and every other figure on this page still comes
from |run|, release 1.6, from its full sign-off run and from our own checks on its layouts
(``runs/l10_release_1_6.rst``). Every level of run 35 met every target of the specification and ended open only on the
same two goals (``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``, and 28 passed for the stepping and the fix
revision). The hand-off views quoted here were built by ``make views`` on these layouts
(``runs/h01_handoff_views.rst``).

Release 1.7 changes the RTL, and with it the sources' window of slots as :doc:`interface` states. After a core
reset the window counts from the first table after the release, so the streams realign after any number of core
resets in a row. Each stream's framing also discards a start of slot that reads seven slots later and came in
before the first IFFT beat of its table's slot. The clock tree was rebuilt, with the hub halfway between the trunk's
two branch buffers and each SRAM clock feed halfway between its tap and its SRAMs, so that every clock net keeps
within 60 ps. The pins, ports, budgets, outline and grid are those of release 1.6, and the clock arrival, timing
models, drop and power changed.

.. |run| replace:: run 35 (commit 23e70db)

Pins and port budgets
---------------------

Pins sit on their interface's edge in bit order, on M4 and M6 at the west and east edges and on M5 and M7 at the
north and south edges. Positions below are pin centres from the die's southwest corner in |run|.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position (um)
     - Budget each way, functional
   * - ``pusch0_*``
     - west
     - y 134.4 to 197.5
     - 330 ps
   * - ``ref_*``
     - west
     - y 68.9 to 132.0
     - 400 ps
   * - ``pusch1_*``
     - west
     - y 3.4 to 66.4
     - 330 ps
   * - ``ring_clk``
     - north
     - x 4.3
     - clock
   * - ``ring_in_*``
     - north
     - x 4.5 to 15.4
     - 4 ns on ``ring_clk``
   * - ``ring_out_*``
     - north
     - x 15.7 to 26.6
     - 4 ns on ``ring_clk``
   * - ``desc_*``
     - north
     - x 26.9 to 43.7
     - 500 ps
   * - ``pucch_*``
     - north
     - x 44.0 to 76.1
     - 470 ps
   * - ``srs_*``
     - north
     - x 76.3 to 108.4
     - 470 ps
   * - ``ifft_*``
     - east
     - y 3.5 to 197.3, ``ifft_tdata[127:0]`` at the north end, then the controls, then ``ifft_tdata[255:128]``
     - 380 ps
   * - ``clk``
     - south
     - x 3.2
     - clock
   * - ``rst_n``, ``ring_rst_n``
     - south
     - x 11.6, 18.4
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - south
     - x 25.3, 32.1
     - low, high in shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - x 39.0 to 155.3
     - shift only

A budget is the part of the cycle that the chip takes outside the pin. It is counted from the mean arrival of the
block's clock at its registers. An input may reach the pin up to its budget after that edge (``pusch0_tdata`` by
330 ps). For an output the chip keeps its budget before the next edge, for the wire and its own register's setup
(380 ps for ``ifft_tdata``). The minimum is 0 ps both ways, so an input must hold its value until that edge, and
an output changes no earlier than it. A budget holds for every signal of its interface in both directions, so
``pusch0_tready`` has 330 ps as an output and ``ifft_tready`` 380 ps as an input.

The block is timed with every input driven by BUFx2_ASAP7_75t_L, both clocks by BUFx8_ASAP7_75t_L, and every output
loaded by 4 fF. Data transition is limited to 100 ps and clock transition to 60 ps. A buffer sits between every port
and the logic. A weaker driver or a heavier load than these is not covered by the block's sign-off and must be timed
at the chip level with the block's models. The constraints are ``constraints/udine_ulgb_func.sdc`` and
``constraints/udine_ulgb_shift.sdc``, which share ``constraints/udine_ulgb_common.sdc``.

Clocks
------

``clk`` (941 ps) enters at the southwest corner, where the modem's clock spine lands, and the block's own tree
starts at that pin. ``ring_clk`` (10 ns) enters on the north edge at the northwest corner and clocks only the ring
node and its side of the crossing. The two clocks are asynchronous to each other.

The port budgets assume that the chip's registers beside a port see the clock edge at the same time as the
block's registers do on average. The chip's tree must therefore reach the block's clock pin earlier than the
neighbouring registers by the mean arrival below, which amounts to taking the clock pin as a sink with that
insertion delay. Skew left between the two sides comes out of the chip's part of the budget.

.. list-table:: Clock arrival from the pin, |run|
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers (sign-off)
     - Earliest to latest sink (our check)
   * - ``clk``
     - SS
     - 307.6 ps
     - 275.0 to 335.5 ps
   * - ``clk``
     - TT
     - 236.0 ps
     - 207.8 to 259.4 ps
   * - ``clk``
     - FF
     - 195.7 ps
     - 170.1 to 216.5 ps
   * - ``ring_clk``
     - SS
     - 80.5 ps
     - 80.1 to 82.1 ps
   * - ``ring_clk``
     - TT
     - 60.3 ps
     - 59.1 to 61.0 ps
   * - ``ring_clk``
     - FF
     - 49.0 ps
     - 47.1 to 49.3 ps

The mean arrival is sign-off's own figure, and the port budgets are counted from it. Our own check
(``build/checks/6_final_clock_tree.log``) covers all 11,356 registers and 18 SRAM clock pins on ``clk`` and the
181 registers on ``ring_clk``. The clock pins of the 116 spare flops are tied low and are no sinks. The check leaves
the OCV derates out, so its figures can differ from sign-off's by a few picoseconds. The registers behind the ports
lie within 27.8 ps of the mean at SS by sign-off, against 47 ps (5% of the period). Against release 1.5 the mean
arrival at SS is 7.0 ps earlier on ``clk`` (307.6 against 314.6 ps) and 11.5 ps later on ``ring_clk`` (80.5
against 69.0 ps). A chip tree balanced to release 1.5's figures must move by that much.

The stepping and the fix revision keep the base's clock tree. In run 35 their sign-off gave the same mean arrival as
the base's to 0.3 ps at every corner, so one chip tree serves all three revisions. On release 1.7's tree the
stepping's sign-off in run 42 gives a mean arrival of 301.0, 230.9 and 191.0 ps on ``clk`` and 81.1, 60.7 and
49.2 ps on ``ring_clk`` at SS, TT and FF, with the registers behind the ports within 26.5 ps of the mean at SS. At
SS that is 6.6 ps earlier on ``clk`` and 0.6 ps later on ``ring_clk`` than release 1.6's base. The fix revision's
sign-off gives the stepping's mean arrival to 0.1 ps at every corner.

Resets
------

``rst_n`` resets the core domain on ``clk`` and ``ring_rst_n`` the ring domain on ``ring_clk``. Both are active
low and may be asserted at any time. Each is released inside by its own synchronizer after two edges of its
domain's clock, so that clock must run for the release to take effect. The chip times neither reset against a
clock. The block's constraints bound only the wire from each pin to its synchronizer.

No port accepts a transfer while the logic behind it is in reset. From the moment a core reset is asserted every
input ``tready`` and ``ifft_tvalid`` are low, and a symbol being sent is cut short without ``ifft_tlast``. The IFFT
must then restart at the next ``ifft_tuser``. From the moment a ring reset is asserted ``ring_out_valid`` is low,
and input beats are ignored. The sources, the reference generator and the L1 controller are not reset with the core.
Their streams realign at the first slot after the reset, provided that each source keeps within the slot window that
:doc:`interface` gives. The block takes one table ahead of the slot whose output has begun, so a core reset drops at
most one table beyond it and the L1 controller goes on with the next. The streams realign after any number of
core resets in a row, because the window's bounds after a reset count from the first table after it. In the first cycle after a core reset ends, an
input ``tready`` may already be high.

Either reset may be asserted and released alone, and the two may be released in either order. A core reset keeps
the ring's registers, and a ring reset keeps the core's working configuration and its traffic. After its own reset
the core asks the ring for the configuration of the last commit and holds its first slot until the copy arrives.
At power-up the chip should therefore release ``ring_rst_n`` first, write ``PRIORITY``, ``PUSCH_CFG`` and then
``COMMIT`` over the ring, and release ``rst_n`` after that, so that the first slot runs on that configuration.
Released the other way round, the core takes the ring's reset values as soon as the ring leaves reset, and a
later commit applies from the next slot boundary. The testbench's ``ring_reset`` run releases the ring 2,000 core
cycles after the core and checks the first slot against the reset values. The registers are in :doc:`interface`.

Configuration ring
------------------

The two instances sit on the modem's configuration ring in series, with ``ring_out_*`` of one driving ``ring_in_*``
of the next node. A beat is 47 bits (``ring_*_valid`` and 46 data bits). Each node registers its output, so a beat
takes one ``ring_clk`` cycle per node, and the ring has no flow control. A read or write beat carries the number of
nodes it must still pass. A node passes a beat with a count above zero on, one lower, and executes a beat with a
count of zero. Software therefore addresses the first instance by its hop count from the ring master, and the
second, when it follows the first directly, by one more. Both instances return the same ``ID`` (0x554C4742), and the
block has no strap pins.

The ring ports have 4 ns each way on ``ring_clk``, counted from its mean arrival. The two instances may be wired
directly. In the base's timing models of |run|, an output leaves at most 547.4 ps after ``ring_clk`` at the pin at
SS (``ring_out_valid``, which falls with the ring's synchronized reset), and an input needs at most 565.8 ps
of setup (``ring_in_data[42]``), so about 8.9 ns are left for the wire between them. At FF an output changes at the
earliest 93.7 ps after ``ring_clk`` at its pin, and an input must hold for at most 28.7 ps. ``ring_clk`` must
therefore reach the second instance's pin no more than about 65 ps after the first's, less the chip's hold
uncertainty. These figures are the
extremes of the models' tables over transition and load (``make ring-extremes``).

In run 35 the fix revision's models asked more setup of the ring inputs. The worst, ``ring_in_data[42]`` as in the
base, needed 589.1 ps at SS against the base's 565.8 ps, which still left about 8.8 ns for the wire. The path behind
it was not traced. Its other ring figures were within 1.5 ps of the base's (547.1 ps out at SS, 93.9 ps out and
27.2 ps of hold at FF), and the stepping's within 4 ps of the base's.

On release 1.7's layout the stepping's models of run 42 give an output at most 574.3 ps after ``ring_clk`` at SS
(``ring_out_valid``) and an input setup of at most 436.7 ps (``ring_in_data[40]``), which leaves about 9.0 ns for the
wire. At FF they give an output at the earliest 93.9 ps after ``ring_clk`` and an input hold of at most 27.6 ps, so
the second instance's ``ring_clk`` may come up to about 66 ps after the first's, less the chip's hold uncertainty. The
fix revision's models give 576.7 ps out (``ring_out_valid``) and 502.8 ps of setup (``ring_in_data[33]``) at SS, which
still leaves about 8.9 ns for the wire, and 93.9 ps out and 26.7 ps of hold at FF. The paths behind these figures were
not traced.

Test
----

Scan shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` high. ``scan_en`` selects every scan
flop's scan input and enables the clock gates. ``test_mode`` holds both reset synchronizers' outputs inactive, so
the resets have no effect during shift. Every flop except the four synchronizer flops and the 116 spare flops is on
a chain. The scan flops have only an inverted output, so a chain with an odd number of flops inverts.

.. list-table:: Scan chains, |run|
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - ``scan_out`` is
   * - 0, 1, 2, 4, 5, 6
     - ``scan_in[0]``, ``scan_out[0]`` and so on
     - ``clk``
     - 1,419 each
     - inverted
   * - 3, 7
     - ``scan_in[3]``, ``scan_out[3]`` and so on
     - ``clk``
     - 1,420 each
     - not inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 179
     - inverted

The lengths and polarity come from our shift check (``build/checks/6_final_scan_shift.log``), which read the
chains from ``reports/scan_chains.rpt`` and shifted 200 random bits through each of the nine chains of the final
netlist unchanged. In run 35 the check gave the same chains on the stepping and the fix revision. On release 1.7's
stepping in run 42 (``build/checks_eco/6_final_scan_shift.log``) it shifted 200 bits unchanged through chains 0, 1,
3, 4 and 6 of 1,422 flops each, not inverted, chains 2, 5 and 7 of 1,423 flops each, inverted, and chain 8 of 179
flops, inverted. In shift every timed port, the scan ports included, has 3 ns each way on its chain's clock.
Only shift is a mode of the constraints and of sign-off. Capture with ``scan_en`` low and ``test_mode`` high is not
timed.

In functional operation the chip must hold ``scan_en``, ``test_mode`` and ``scan_in`` low. The functional
constraints take them as constants, and ``scan_out`` carries nothing then.

Power
-----

The block's supply pins are 15 VDD and 15 VSS straps on M9, running north to south over the core height (y 2.15
to 198.73 um). Each strap is 1.6 um wide, and each net repeats every 21.6 um, with VSS centred at x = 6.16 + 21.6k
um and VDD at x = 9.36 + 21.6k um for k = 0 to 14. Below them an M8 mesh of the same width and pitch runs east to
west, with VSS at y = 6.16 + 21.6k um and VDD at y = 9.36 + 21.6k um for k = 0 to 8. The abstract obstructs M1
to M7 over the whole die and M8 over its straps. The grid below is built by ``flow/power_grid.tcl``.

The chip's grid lands on every M9 strap at four heights, y = 25, 75, 125 and 175 um, which gives 60 landing points
per net. Sign-off holds these points at the ideal supply (``[power]`` in ``signoff/udine_ulgb.toml``), so the
chip's grid must land at least at these points.

Static drops of the block and of the chip's grid add, so the 3% limit per rail is shared between them. With the
workload's power at TT and the 0.7 V supply, the block takes the share below, and the rest is left to the chip's
grid up to the landing points.

.. list-table:: Static IR drop, |run|
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the chip's grid
     - Worst point
   * - VDD
     - 1.22% (8.5 mV)
     - 1.78% (12.5 mV)
     - clock leaf buffer ``clkbuf_leaf_7_clock_tap_6_out``, (232.7, 124.5) um
   * - VSS
     - 1.23% (8.6 mV)
     - 1.77% (12.4 mV)
     - clock trunk buffer ``clock_trunk_east``, (220.8, 100.4) um

In run 35 the workload's power was 80.6 mW at TT (release 1.5: 80.8 mW), of which the SRAMs took 61.1 mW and the
standard cells 19.45 mW (release 1.5: 19.72 mW). The stepping's sign-off gave 80.6 mW and the fix revision's 80.5 mW,
and both gave the base's drops to 0.01 points. On release 1.7's stepping, run 42's sign-off gives 80.6 mW, of which
the SRAMs take 61.1 mW and the standard cells 19.53 mW, and drops of 1.35% (9.4 mV) on VDD at the clock leaf buffer
``clkbuf_leaf_0_clock_tap_6_out`` and 1.18% (8.3 mV) on VSS at ``clkbuf_leaf_20_clock_tap_6_out``. The fix
revision's gives 80.5 mW and the stepping's drops to 0.01 points. The SRAM power
comes from their typical-only views, which charge the clock pin on every edge, and the 3 mW per bank and 1 mW per
descriptor memory of the limits, so the power and both drops are estimates. A compiled memory with its enable low
draws less, so the saving of the SRAM clock gates on silicon would be smaller than these figures show.

Sign-off figures
----------------

Timing is on sign-off's extracted parasitics, in both modes at SS, TT and FF, with 5% OCV and 10% on the SRAMs.

.. list-table:: Sign-off figures, |run|
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup, functional, SS, TT, FF
     - 0 ps or more
     - +24.4 ps, +151.1 ps, +204.7 ps
   * - hold, functional, SS, TT, FF
     - 0 ps or more
     - +20.2 ps, +12.2 ps, +8.0 ps
   * - setup and hold, shift
     - 0 ps or more
     - +748.7 ps (SS), +8.0 ps (FF)
   * - ``clk`` insertion (mean arrival) at SS, skew
     - 350 ps, 80 ps
     - 307.6 ps, 59.5 ps
   * - registers behind ports from the mean, SS
     - 47 ps
     - 27.8 ps
   * - clock pin transition at TT
     - 60 ps
     - 45.4 ps
   * - worst data transition, SS
     - 100 ps
     - 99.4 ps
   * - static IR drop, VDD and VSS
     - 3%, shared with the chip
     - 1.22%, 1.23% (estimates)
   * - power, workload at TT
     - 100 mW, and the goal of release 1.4 of 18.0 mW for the standard cells
     - 80.6 mW, standard cells 19.45 mW (the goal is open), SRAMs 61.1 mW (estimate)
   * - standard-cell area
     - the goal of release 1.4 of 8,900 um2
     - 9,004.4 um2 (the goal is open)
   * - placed standard cells, utilization
     - about 50,000 planned, 53%
     - 59,638 (2,088 of them spares), 52.8%
   * - hold buffers, share of standard-cell area (our check)
     - under 10%
     - 6.21%

In run 35 the worst functional setup at SS (+24.4 ps) was a port path, from the core's reset synchronizer through
the AND with the reset to ``ifft_tvalid``, counted against the 380 ps output budget, and it crossed no SRAM. The
worst path between registers had +26.8 ps (``u_drain.word[2]`` to a PUCCH write register). The power recovery of
release 1.4 gives the slack above its floor to power and area, so the block keeps a modest setup margin. The worst
data pin at SS, the input of the slew buffer ``load_slew135924``, was 0.6 ps inside its 100 ps limit. The worst hold
at FF (+8.0 ps) lay on the scan connection from ``u_xbar0.g_bank[2].g_data[3].data_bits[3]`` to a data register of
bank 2 and did not cross a port.

Sign-off judges clock transition at the registers' clock pins only, at TT. Our own check (``checks/clock_slew.py``)
therefore reads every pin of the ``clk`` and ``ring_clk`` trees, from the port through the buffers and clock gates to
the register and SRAM clock pins, at SS, TT and FF. On run 42's stepping and fix revision
(``build/checks_eco/6_final_clock_slew.log`` and ``build/checks_fix/``) every clock net is within the specification's
60 ps. The worst pin of ``clk`` reads 58.7 ps at SS, at the clock pin of ``u_xbar0.g_bank[6].g_data[2].data_bits[2]``
on a gated leaf net of the crossbar, and 49.4 and 48.0 ps at TT and FF, and ``ring_clk`` reads at most 22.2 ps. The
input of the trunk's east buffer, ``clock_trunk_east/A``, reads 47.6, 40.2 and 37.1 ps at SS, TT and FF, where release
1.6's stepping read 67.6 to 69.4 ps at TT and FF in run 35's sign-off. The fix revision reads the same figures. The
check had not run on run 42's base when this page was last updated.

Estimates
---------

The SRAM views (``fakeram_256x128`` and ``fakeram7_128x64``) are typical only. At SS and FF their typical delays
are used with a 10% derate. The following rest on them and are estimates:

- every slack of a path through an SRAM
- every arc of the timing models where its path crosses an SRAM
- the SRAM power, and so the total power and the static IR drop

The worst slacks named above start and end at registers or ports outside the SRAMs.

Revisions
---------

Release 1.7 delivers three revisions of the block, all with the same ports, pins, outline and abstract.

- The base (``udine_ulgb``) is built from the RTL. It holds 116 spare clusters of 18 cells each (2,088 cells,
  218.2 um2), placed over the whole standard-cell area with every input tied low and every output open, so that a
  later change can be made in the metal layers.
- The stepping (``udine_ulgb_eco``) is made for the next stepping by a script on the routed base database, which
  adds and resizes buffers to meet a hold uncertainty of 10 ps and a data transition limit of 80 ps. It has the
  base's function and leaves every spare free.
- The fix revision (``udine_ulgb_fix``) is a metal-only change on the stepping's routed database, under the
  stepping's limits and constraints. It wires spare cells into a change of function.

.. list-table::
   :header-rows: 1

   * - Item
     - Base and stepping
     - Fix revision
   * - ``PRIORITY`` reset value
     - 00000009 (PUCCH 2, PUSCH 1, SRS 0)
     - 00000006 (PUSCH 2, PUCCH 1, SRS 0)
   * - rank at equal levels
     - PUCCH, PUSCH, SRS
     - PUSCH, PUCCH, SRS
   * - ``REVISION`` (0x09, read-only)
     - reads 00000000, as any unused address
     - reads 00000001

Software tells the fix revision from the others by reading ``REVISION``. The read is harmless on every revision,
because 0x09 is an unused address on the base and the stepping. ``ID`` is the same on all three. The base and the
stepping have the same function and differ only in buffers and cell sizes, so they cannot be told apart over the
ring, and the chip must record which of the two it carries by other means. ``PRIORITY`` also shows the fix revision
after a ring reset, but only until software writes it. Software that writes three different levels into
``PRIORITY`` before its first commit, as the power-up order under `Resets`_ allows, sees the same overlap outcome on
every revision. The registers are in :doc:`interface`.

The stepping's sign-off keeps logic, clock tree, pins, ports and outline frozen to the base (the ``[frozen]`` table
of ``signoff/udine_ulgb_eco.toml``), proves its netlist equal to the base's, allows at most 4% of the base's cells
to be added, resized or moved, and requires setup slack of 0 or more. In run 35 the ECO changed 306 of the base's
59,638 instances by sign-off's count (0.51%). It added 296 cells, resized 8 and moved 2, and by its own report the
added cells were 294 hold buffers and 2 slew buffers. In run 42, on release 1.7's base, it changed 181 instances by
sign-off's count, 0.29% of the base's. It added 150 cells, resized 23 and moved 8, and by its own report the added
cells are 126 hold buffers and 24 slew buffers, and every resized cell was resized for transition. Both times it
changed no spare and left the clock tree alone.

The fix revision changes only metal and via layers. Every cell, filler and tap stays where the stepping has it, so
the fix has the stepping's cells, fill, pins, outline and clock tree, and the wires and vias of M6 to M9 are
untouched (the ``[frozen]`` table of ``signoff/udine_ulgb_fix.toml``). The change wires spare gates and spare
buffers in clusters near the ring node and the descriptor engine, and routes the nets that it touches on M2 to M5.
In run 42 it takes 47 spare gates and 18 spare buffers from 13 clusters and routes 114 nets, and the fix's own
comparison of the two layouts found no other net changed and no wiring changed on M6 to M9
(``build/udine_ulgb_fix/reports/fix_summary.rpt``). In run 35 it took 47 gates and 17 buffers from 15 clusters
and routed 116 nets. Sign-off's frozen check of run 35 found no change to the stepping's cells, clock tree, pins,
ports and outline, nor on M6 to M9 and their vias. Sign-off proved the fix netlist equal to the synthesis of the
patched RTL, and the patched bench passed on the patched RTL and, in gate simulation, on the fix netlist. The fix
revision's sign-off of run 42 repeats these findings. Its frozen check found no change to the stepping's cells,
clock tree, pins, ports and outline, nor on M6 to M9 and their vias, and it proved the fix netlist equal to the
synthesis of the patched RTL, with the patched bench passing on the RTL and in gate simulation.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Stepping
     - Fix revision
   * - hold uncertainty
     - 5 ps
     - 10 ps
     - 10 ps
   * - data transition limit
     - 100 ps
     - 80 ps
     - 80 ps
   * - clock transition limit, setup uncertainty, port budgets, drive and load
     - 60 ps, 28 ps, as above
     - the same
     - the same
   * - constraints
     - ``constraints/udine_ulgb_func.sdc``, ``_shift.sdc``
     - ``constraints/udine_ulgb_eco_func.sdc``, ``_shift.sdc``, which source the base's
     - the stepping's
   * - sign-off configuration
     - ``signoff/udine_ulgb.toml``
     - ``signoff/udine_ulgb_eco.toml``
     - ``signoff/udine_ulgb_fix.toml``
   * - views
     - ``build/udine_ulgb/views/``
     - ``build/udine_ulgb_eco/views/``
     - ``build/udine_ulgb_fix/views/``

The stepping's and the fix revision's own sign-off figures, where they differ from the base's above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping, run 35
     - Fix revision, run 35
     - Stepping, run 42
     - Fix revision, run 42
   * - setup, functional, SS
     - +24.4 ps
     - +23.8 ps
     - +7.5 ps
     - +7.5 ps
   * - hold, functional, FF, with 10 ps of uncertainty
     - +6.1 ps
     - +6.0 ps
     - +6.1 ps
     - +6.1 ps
   * - worst data transition, SS (80 ps)
     - 76.5 ps
     - 76.5 ps
     - 76.6 ps
     - 79.5 ps
   * - clock pin transition at TT
     - 45.4 ps
     - 45.4 ps
     - 46.4 ps
     - 46.4 ps
   * - power, workload at TT (estimate)
     - 80.6 mW
     - 80.5 mW
     - 80.6 mW
     - 80.5 mW

In run 35 both worst setup paths were the base's, from the core's reset synchronizer to ``ifft_tvalid``, and the
worst data transition of both was at the base's slew buffer ``load_slew135924``, which the stepping's rounds
brought to 76.5 ps. On the nets that the fix added, the worst transition at SS was 57.7 ps, and on the stepping's
nets that it touched 68.1 ps (``make fix-report``).

In run 42 the worst setup path at SS of both lies between registers, from ``u_drain.word[2]`` to
``u_xbar0.g_bank[7].g_data[3].data_bits[6]``, and crosses no SRAM. The worst port path, from the core's reset
synchronizer to ``ifft_tvalid``, has +53.2 ps in both. The stepping's worst data transition is at the input of the
slew buffer ``load_slew132237``, and the fix revision's at input B1 of ``spare_x007_y186_aoi22_0``, a spare gate that
the fix wires, 0.5 ps inside the 80 ps limit. On run 42's layouts the fix's own report gives 51.4 ps at SS on the nets
that the fix added and 79.4 ps on the stepping's nets that it touched (``net111151``, 16.3 ps in the stepping), inside
the 80 ps limit.

For the chip, the abstract, the pins and the outline are therefore the same in all three revisions, and the GDS, the
netlist, the parasitics and the timing models differ. In run 35 the LEF views that ``make views`` wrote for the three
were the same file byte for byte, and the fix revision's constraint views are the stepping's.

All three revisions keep little hold margin at FF beyond their uncertainty, on scan connections. In run 35 it was
+8.0 ps in the base, between data registers of bank 2, and +6.1 and +6.0 ps in the stepping and the fix revision.
In run 42 the stepping and the fix revision keep +6.1 ps, from ``u_xbar1.g_bank[1].g_data[2].data_bits[5]`` to
``u_xbar1.g_bank[1].g_data[3].data_bits[31]``. A chip's flat timing that
reads hold inside the block a few picoseconds worse than the block's own sign-off, as flat timing with other
parasitics and derates can, would show that first. It was not run here.

Hand-off views
--------------

``make views`` writes the views of the three revisions, the base into ``build/udine_ulgb/views/``, the stepping
into ``build/udine_ulgb_eco/views/`` and the fix revision into ``build/udine_ulgb_fix/views/``. Each view is read
back by the program that uses it, and a view that cannot be read fails the target.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Read back by
   * - layout
     - ``udine_ulgb.gds``, the final GDS
     - KLayout, which finds one top cell with the die's outline
   * - netlist
     - ``udine_ulgb.v``
     - the timer, together with the SPEF and SDC views
   * - constraints
     - ``udine_ulgb_func.sdc`` and ``udine_ulgb_shift.sdc``, each mode in one file
     - the timer, with no unmatched object and setup and hold reported
   * - abstract
     - ``udine_ulgb.lef``
     - the layout tool, which finds every port as a pin on its stated edge (M4 to M7), VDD and VSS on the M9
       straps, and obstructions over the die on M1 to M7 and on the M8 straps
   * - timing models
     - ``udine_ulgb_SS.lib``, ``udine_ulgb_FF.lib``
     - the timer, with a pin for every port bit, timed in a small top, and the FF model faster than the SS one
   * - parasitics
     - ``udine_ulgb_SS.spef``, ``_TT.spef``, ``_FF.spef``, sign-off's extraction
     - the timer, with parasitics on every driver that has a load

On release 1.6's layouts every read-back passed, 24 of 24 for the three revisions, and on run 42's stepping and fix
revision all 16 of their read-backs pass (``runs/h01_handoff_views.rst``). The open outputs of the spares are on no
net, so the timing read-back counts them as unconnected drivers without parasitics, none of them with a load. In run
35 these were 1,994 in the base and the stepping and 1,930 in the fix revision, and in run 42 they are 1,995 in the
stepping and 1,930 in the fix revision.

Each model is written in the functional mode, in a session that holds only its corner's libraries, and from
constraints without ``set_driving_cell``, so that the chip's own drivers are counted once. The models carry the
block's 5% OCV derate and the SRAMs' 10%, so the chip should not derate the block's arcs again. They have no scan
arcs. The constraint files source the sign-off command's SDC helper, which counts port budgets from the mean clock
arrival. The SRAM views are typical only, and the SS and FF models take the SRAM delays from them, so every model
arc and every slack of a path through an SRAM is an estimate. On the base layout of |run| the SS model gives 132.6
to 441.3 ps from clock to output and the FF model 82.6 to 223.9 ps. An input needs at most 418.2 ps of setup in the
SS model and 217.8 ps in the FF one, and no input needs hold after the clock edge (the largest hold figure is -118.7
ps at SS and -78.1 ps at FF). Against release 1.5 the SS model's latest output is 39.0 ps later and its largest
input setup 37.7 ps less (402.3 and 455.9 ps). The SS model's minimum period on ``clk`` is 914.6 ps, inside the 941
ps cycle by 26.4 ps (release 1.5: 938.9 ps), and the FF model's is 582.4 ps. All of these are estimates. The delays
and the setup and hold figures are those that ``make views`` read back
(``build/udine_ulgb/views_work/read_model_SS.log`` and ``read_model_FF.log``), and the minimum periods are the
models' own ``minimum_period`` values. In run 35 the stepping's and the fix revision's models gave these figures to
within 0.2 ps, and their minimum periods on ``clk`` to within 0.2 ps as well, but for the fix revision's latest
outputs (441.9 ps at SS, 224.2 ps at FF) and its ring inputs, as given under `Configuration ring`_.

On release 1.7's layout the stepping's models of run 42 give 151.7 to 418.6 ps from clock to output at SS and 93.1 to
247.4 ps at FF, and an input needs at most 398.0 ps of setup at SS and 219.3 ps at FF. No input needs hold after the
clock edge (the largest hold figure is -111.2 ps at SS and -56.7 ps at FF). The SS model's minimum period on ``clk``
is 933.8 ps, inside the 941 ps cycle by 7.2 ps, and the FF model's is 559.8 ps. The fix revision's models give these
figures to within 0.1 ps, but for its ring ports. These are estimates too (``build/udine_ulgb_eco/views_work/``,
``runs/h01_handoff_views.rst``). The three SPEF files of a revision are the same, because the kit has one set of
extraction rules.