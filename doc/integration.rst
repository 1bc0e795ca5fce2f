Integration notes
=================

Udine-ULGB builds the uplink resource grid of one carrier, so the modem holds two instances of it, one per uplink
carrier. Both are the same hard block with the same GDS, abstract and timing models. Each instance takes its
carrier's PUSCH, reference, PUCCH, SRS and descriptor streams and sends finished OFDM symbols to that carrier's
IFFT. Besides clocks, resets and supply, the two instances share only the modem's configuration ring. The die is
317.52 x 200.88 um, signals use M1 to M7, and the supply pins are straps on M9.

Figures on this page come from |run|, release 1.8, from its full sign-off run and from the project's own checks on its
layouts (``runs/l12_clock_paths.rst``), unless a table says otherwise. Every level of run 46 met every target of the
specification and ended open only on the two goals of release 1.4, standard-cell power and area (``SIGNOFF OPEN
udine_ulgb: 27 passed; open: goals``, and 28 passed for the stepping and the fix revision). The project's own
checks passed on all three layouts. The hand-off views quoted here were built by ``make views`` on these layouts
(``runs/h01_handoff_views.rst``).

Release 1.8 keeps release 1.7's RTL, pins, ports, budgets, outline and grid, and changes the clock tree: each leaf
clock gate whose registers spread over more than 50 um is split in two, and each tap's delay stages stand halfway
along its leg, so that every clock pin keeps within the SDC's 60 ps clock-path limit on sign-off's extraction. The
clock arrival, timing models, drop and power changed. Release 1.7 changed the RTL, and with it the sources' window
of slots as :doc:`interface` states: after a core reset the window counts from the first table after the release,
so the streams realign after any number of core resets in a row.

.. |run| replace:: run 46 (commit e89592f)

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
     - Earliest to latest sink (project check)
   * - ``clk``
     - SS
     - 296.9 ps
     - 268.2 to 341.3 ps
   * - ``clk``
     - TT
     - 227.4 ps
     - 205.1 to 258.9 ps
   * - ``clk``
     - FF
     - 188.0 ps
     - 169.6 to 212.4 ps
   * - ``ring_clk``
     - SS
     - 81.0 ps
     - 82.5 to 84.4 ps
   * - ``ring_clk``
     - TT
     - 60.6 ps
     - 61.3 to 63.2 ps
   * - ``ring_clk``
     - FF
     - 49.1 ps
     - 49.3 to 51.3 ps

The mean arrival is sign-off's own figure, and the port budgets are counted from it. The project's check
(``build/checks/6_final_clock_tree.log``) covers all 11,381 registers and 18 SRAM clock pins on ``clk`` and the
181 registers on ``ring_clk``. The clock pins of the 116 spare flops are tied low and are no sinks. The check leaves
the OCV derates out, so its figures can differ from sign-off's by a few picoseconds. The registers behind the ports
lie within 33.0 ps of the mean at SS by sign-off, against 47 ps (5% of the period). Against release 1.7 the mean
arrival at SS is 4.1 ps earlier on ``clk`` (296.9 against 301.0 ps) and 0.1 ps earlier on ``ring_clk`` (81.0
against 81.1 ps). A chip tree balanced to release 1.7's figures must move by that much.

The stepping and the fix revision keep the base's clock tree. Their sign-off gives the same mean arrival as the
base's to 0.1 ps at every corner, so one chip tree serves all three revisions.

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
directly. In the base's timing models of |run|, an output leaves at most 578.6 ps after ``ring_clk`` at the pin at SS
(``ring_out_valid``, which falls with the ring's synchronized reset), and an input needs at most 447.1 ps of setup
(``ring_in_data[40]``), so about 9.0 ns are left for the wire between them. At FF an output changes at the earliest
94.0 ps after ``ring_clk`` at its pin, and an input must hold for at most 28.9 ps. ``ring_clk`` must therefore reach
the second instance's pin no more than about 65 ps after the first's, less the chip's hold uncertainty. These figures
are the extremes of the models' tables over transition and load (``make ring-extremes``).

The three revisions' models give these ring figures:

.. list-table:: Ring ports in the timing models of |run|
   :header-rows: 1

   * - Figure
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS
     - 578.6 ps (``ring_out_valid``)
     - 576.8 ps (``ring_out_valid``)
     - 579.3 ps (``ring_out_valid``)
   * - largest input setup, SS
     - 447.1 ps (``ring_in_data[40]``)
     - 444.2 ps (``ring_in_data[40]``)
     - 495.4 ps (``ring_in_data[33]``)
   * - earliest clock to output, FF
     - 94.0 ps (``ring_out_data[17]``)
     - 94.0 ps (``ring_out_data[17]``)
     - 94.2 ps (``ring_out_data[17]``)
   * - largest input hold, FF
     - 28.9 ps (``ring_in_data[2]``)
     - 28.1 ps (``ring_in_data[2]``)
     - 28.1 ps (``ring_in_data[2]``)

The least time left for the wire is about 8.9 ns, in the fix revision, and the least window for ``ring_clk`` between
the two pins is about 65 ps, in the base. The paths behind these figures were not traced on run 46.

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
   * - 0, 1, 3, 4, 6
     - ``scan_in[0]``, ``scan_out[0]`` and so on
     - ``clk``
     - 1,422 each
     - not inverted
   * - 2, 5, 7
     - ``scan_in[2]``, ``scan_out[2]`` and so on
     - ``clk``
     - 1,423 each
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 179
     - inverted

The lengths and polarity come from the project's shift check (``build/checks/6_final_scan_shift.log``), which read the
chains from ``reports/scan_chains.rpt`` and shifted 200 random bits through each of the nine chains of the final
netlist unchanged. The check gives the same chains on the stepping and the fix revision. In shift every timed port,
the scan ports included, has 3 ns each way on its chain's clock.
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
     - 1.26% (8.8 mV)
     - 1.74% (12.2 mV)
     - clock leaf buffer ``clkbuf_leaf_9_clock_tap_5_out``, (183.5, 141.8) um
   * - VSS
     - 1.14% (8.0 mV)
     - 1.86% (13.0 mV)
     - the trunk's east branch buffer ``clock_trunk_east``, (220.8, 100.4) um

The workload's power is 80.9 mW at TT (release 1.7: 80.6 mW), of which the SRAMs take 61.1 mW and the standard
cells 19.82 mW (release 1.7: 19.52 mW). The stepping's sign-off gives 80.9 mW and the fix revision's 80.8 mW, and
both give the base's drops to within 0.01 points. The SRAM power comes from their typical-only views, which charge the
clock pin on every edge, and the 3 mW per bank and 1 mW per descriptor memory of the limits, so the power and both
drops are estimates. A compiled memory with its enable low draws less, so the saving of the SRAM clock gates on
silicon would be smaller than these figures show.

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
     - +58.7 ps, +157.0 ps, +211.7 ps
   * - hold, functional, SS, TT, FF
     - 0 ps or more
     - +22.1 ps, +12.9 ps, +7.7 ps
   * - setup and hold, shift
     - 0 ps or more
     - +741.8 ps (SS), +7.7 ps (FF)
   * - ``clk`` insertion (mean arrival) at SS, skew
     - 350 ps, 80 ps
     - 296.9 ps, 57.9 ps
   * - registers behind ports from the mean, SS
     - 47 ps
     - 33.0 ps
   * - clock pin transition at TT
     - 60 ps
     - 34.2 ps
   * - worst data transition, SS
     - 100 ps
     - 96.3 ps
   * - static IR drop, VDD and VSS
     - 3%, shared with the chip
     - 1.26%, 1.14% (estimates)
   * - power, workload at TT
     - 100 mW, and the goal of release 1.4 of 18.0 mW for the standard cells
     - 80.9 mW, standard cells 19.82 mW (the goal is open), SRAMs 61.1 mW (estimate)
   * - standard-cell area
     - the goal of release 1.4 of 8,900 um2
     - 9,253.5 um2 (the goal is open)
   * - placed standard cells, utilization
     - about 50,000 planned, 53%
     - 62,054 (2,088 of them spares), 53.2%
   * - hold buffers, share of standard-cell area (project check)
     - under 10%
     - 6.20%

The worst functional setup at SS (+58.7 ps) is an input path, from ``desc_tvalid`` to the enable of a descriptor
FIFO entry's clock gate (``u_fifo_desc.g_entry[3].u_clock_gate``), counted from the port's input budget; it crosses
no SRAM. The worst path between registers was not traced on run 46. The power recovery of release 1.4 gives the
slack above its floor to power and area. The worst data pin at SS, the input of the cell ``rebuffer111588``, is 3.7
ps inside its 100 ps limit. The worst hold at FF (+7.7 ps) lies on the scan connection from
``u_xbar1.g_bank[4].g_data[0].data_bits[31]`` to ``u_xbar1.g_bank[4].g_data[1].data_bits[2]`` and does not cross a
port.

The SDC caps clock paths at 60 ps (``set_max_transition -clock_path``), and sign-off's ``electrical`` check does not
apply that limit; it judges clock transition at the registers' clock pins only, at TT (34.2 ps). The project's
clock-net check (``checks/clock_slew.py``) reads the transition at every pin of the ``clk`` and ``ring_clk`` trees,
from the clock port through the buffers and clock gates to the register and SRAM clock pins, at SS, TT and FF, on an
extraction made as sign-off's is, the cuts' resistances included. On the three layouts of |run| every clock pin is
within 60 ps. The worst pin of ``clk`` reads 55.7 ps at SS in the base (``clock_tap_8/A``, the far end of the
trunk's east branch), 55.8 ps in the stepping and in the fix revision, and ``ring_clk`` reads at most 22.5 ps
(``build/checks/6_final_clock_slew.log``, ``build/checks_eco/`` and ``build/checks_fix/``). The worst register clock
pin reads 47.2 ps at SS. The input of the trunk's east buffer, ``clock_trunk_east/A``, reads 48.6, 41.8 and 39.1 ps
at SS, TT and FF in the base.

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

Release 1.8 delivers three revisions of the block, all with the same ports, pins, outline and abstract.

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

The stepping's sign-off keeps logic, clock tree, pins, ports and outline frozen to the base (the ``[frozen]`` table of
``signoff/udine_ulgb_eco.toml``), proves its netlist equal to the base's, allows at most 4% of the base's cells to be
added, resized or moved, and requires setup slack of 0 or more. In |run| the ECO changed 177 of the base's 62,054
instances by sign-off's count (0.29%): it added 149 cells, resized 24 and moved 4. By the ECO's own report the added
cells are 128 hold buffers and 21 slew buffers, and all 24 resized cells were resized for transition. It changed no
spare and left the clock tree alone.

The fix revision changes only metal and via layers. Every cell, filler and tap stays where the stepping has it, so the
fix has the stepping's cells, fill, pins, outline and clock tree, and the wires and vias of M6 to M9 are untouched
(the ``[frozen]`` table of ``signoff/udine_ulgb_fix.toml``). The change takes 47 spare gates and 18 spare buffers from
13 clusters near the ring node and the descriptor engine, and routes the 114 nets that it touches on M2 to M5. In
|run|, sign-off's frozen check found no change to the stepping's cells, clock tree, pins, ports and outline, nor on M6
to M9 and their vias, and the fix's own comparison of the two layouts found no other net changed. Sign-off proved the
fix netlist equal to the synthesis of the patched RTL, and the patched bench passed on the patched RTL and, in gate
simulation, on the fix netlist.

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
     - Stepping, |run|
     - Fix revision, |run|
   * - setup, functional, SS
     - +58.5 ps
     - +57.5 ps
   * - hold, functional, FF, with 10 ps of uncertainty
     - +5.9 ps
     - +5.9 ps
   * - worst data transition, SS (80 ps)
     - 75.9 ps
     - 75.9 ps
   * - clock pin transition at TT
     - 46.4 ps
     - 46.4 ps
   * - power, workload at TT (estimate)
     - 80.6 mW
     - 80.5 mW

Both worst setup paths are the base's, from ``u_drain.word[2]`` to ``u_xbar0.g_bank[7].g_data[3].data_bits[6]``. The
stepping's worst data transition is at the input of the slew buffer ``load_slew132237``, and the fix revision's at the
input of the cell ``spare_x007_y186_aoi22_0``. On the nets that the fix added, the worst transition at SS is 51.4 ps,
and on the stepping's nets that it touched 79.4 ps (``make fix-report``).

For the chip, the abstract, the pins and the outline are therefore the same in all three revisions, and the GDS, the
netlist, the parasitics and the timing models differ. The LEF views that ``make views`` wrote for the three are the
same file byte for byte. The fix revision's constraint views are the stepping's.

All three revisions keep little hold margin at FF beyond their uncertainty (+7.8 ps in the base, +6.1 ps in the
stepping and +6.1 ps in the fix revision), on scan connections: from ``u_xbar1.g_bank[1].g_data[2].data_bits[3]`` to
``u_xbar1.g_bank[1].g_data[1].data_bits[31]`` in the base, from ``u_xbar1.g_bank[1].g_data[2].data_bits[5]`` to
``u_xbar1.g_bank[1].g_data[3].data_bits[31]`` in the stepping and the fix revision. A chip's flat timing that reads
hold inside the block a few picoseconds worse than the block's own sign-off, as flat timing with other parasitics and
derates can, would show that first. It was not run here.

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

On release 1.8's layouts every read-back passes, 24 of 24 for the three revisions (``runs/h01_handoff_views.rst``).
The open outputs of the spares are on no net, so the timing read-back counts them as unconnected drivers without
parasitics, 1,997 in the base and the stepping and 1,932 in the fix revision, none of them with a load.

Each model is written in the functional mode, in a session that holds only its corner's libraries, and from
constraints without ``set_driving_cell``, so that the chip's own drivers are counted once. The models carry the
block's 5% OCV derate and the SRAMs' 10%, so the chip should not derate the block's arcs again. They have no scan
arcs. The constraint files source the sign-off command's SDC helper, which counts port budgets from the mean clock
arrival. The SRAM views are typical only, and the SS and FF models take the SRAM delays from them, so every model
arc and every slack of a path through an SRAM is an estimate. On the base layout of |run| the SS model gives
149.2 to 330.9 ps from clock to output and the FF model 87.2 to 202.7 ps. An input needs at most
398.7 ps of setup in the SS model and 226.7 ps in the FF one, and no input needs hold after the clock edge (the largest hold figure is -126.5 ps at SS and -67.3 ps at FF). Against release 1.7 the SS model's latest output is 87.6 ps earlier (418.5 ps) and its largest input setup 0.5 ps more (398.2 ps); the paths behind that were not traced.
The SS model's minimum period on ``clk`` is 864.9 ps, inside the 941 ps cycle by 76.1 ps
(release 1.7: 933.1 ps), and the FF model's is 547.7 ps. All of these are estimates. The delays and the
setup and hold figures are those that ``make views`` read back (``build/udine_ulgb/views_work/read_model_SS.log`` and
``read_model_FF.log``), and the minimum periods are the models' own ``minimum_period`` values. The stepping's and the fix revision's models give these figures to within 8.2 ps (the SS model's largest hold figure, -118.3 ps), and their minimum periods on ``clk`` to within 0.5 ps (``runs/h01_handoff_views.rst``), and their ring figures are given under `Configuration ring`_.
The three SPEF files of a revision are the same, because the kit has one set of extraction rules.
