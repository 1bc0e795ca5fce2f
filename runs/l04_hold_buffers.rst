l04 Hold buffers by class
=========================

Run 16, the ``make signoff`` rebuild at 03db386, ended with 12,744 hold buffers, 11.42% of the standard-cell
area against a bar of 10%, and the ECO revision will add hold repair at 10 ps on top. The buffers were counted
by the class of end that they serve with ``checks/hold_classes.tcl``, which follows each hold buffer forward
through other hold buffers and gates to the register, SRAM or port pins below it. Every trial below started from
the same placement of the RTL at 98f090b and was judged at the end of the clock tree stage (``4_cts``), where
the counts come out in under two minutes.

.. list-table:: Hold buffers at the end of the clock tree stage
   :header-rows: 1

   * - Class
     - Base flow
     - Port margin on the ports
     - and the kit's hold cells
   * - SRAM data inputs
     - 4,081
     - 4,215
     - 2,387
   * - SRAM address and control
     - 266
     - 270
     - 172
   * - registers behind input ports
     - 2,084
     - 1,882
     - 1,251
   * - scan shift paths
     - 3,554
     - 1,444
     - 1,207
   * - other register pairs
     - 351
     - 615
     - 485
   * - total
     - 10,336
     - 8,426
     - 5,502
   * - share of the cell area
     - 9.59%
     - 7.72%
     - 4.61%

Scan shift paths
----------------

The flow gave the registers behind the input ports 15 ps more hold uncertainty than the other ends, because the
port budgets count from a reference register that sign-off picks from its own extraction. The margin was set
on those registers' clock pins, so it applied to every check of the register, its scan input included. At the
tree stage 2,157 scan inputs of port registers failed hold with the margin and 69 without it. The margin now goes
on the input ports' minimum input delay (``set_port_hold_margin`` in ``flow/repair.tcl``), which only port paths
see, in the functional repair and in both shift repairs. The shift class fell from 3,554 to 1,444 buffers.

Hold cells
----------

The flow kept every fractional cell out of layout, the kit's HB1xp67 to HB4xp67 hold cells among them. At the
fast corner and a 1.4 fF load, HB4xp67 delays 42 ps in 0.102 um2 and BUFx2 (RVT) 14 ps in 0.073 um2, so the hold
cells give up to twice the delay per area. Hold repair alone may now use them (``HOLD_BUFFER_CELLS``). The SRAM
data class fell from 4,215 to 2,387 buffers and the total from 7.72% to 4.61% of the cell area. The hold cells
stand beside the end that they delay, so their weak drive meets no long wire.

SRAM clock arrival
------------------

The SRAM data inputs are driven by the bank input registers beside the bank through one inverter, about 43 ps
at FF, against a 50 ps hold time and 10 ps of uncertainty. Each SRAM is clocked through a row feed buffer and
its own buffer, and the tree stage reports how far ahead of its registers each one is clocked. Three ways of
clocking the banks earlier were tried, with the port margin fix in place.

.. list-table::
   :header-rows: 1

   * - Feed of the bank clock buffers
     - Northern banks ahead by (SS)
     - Southern banks ahead by (SS)
     - SRAM data buffers
   * - the tap's own net (base)
     - 10 to 27 ps
     - 21 to 36 ps
     - 4,215 (2,387 with hold cells)
   * - the net that drives the tap
     - 13 to 38 ps
     - 56 to 71 ps
     - 4,215 (2,613 with hold cells), the northern banks' twice the base's and the southern banks' half
   * - a branch of their own from the hub
     - 4 to 23 ps
     - 36 to 55 ps
     - 6,233, without hold cells
   * - a branch of their own from the trunk feed, with hold cells
     - 21 to 41 ps
     - 53 to 96 ps
     - 2,548 (against 2,387)

A southern bank needs about 70 ps of lead before its data buffers go (bank 7 of layer 1 kept one buffer at
71 ps). The northern banks' clock pins lie at the north edge, 100 um from the middle channel that carries the
trunk, and that wire took the time that each earlier feed gained: at FF the northern feed of bank 2 took 79 ps
against 37 ps for the southern one, and the northern SRAM was clocked 34 ps after its data registers. None of the
three beat the base feed once the hold cells were in, so the base feed stays. Earlier northern clocks need a
tap or trunk branch near the north edge, which the trunk does not have.

Not checked here: the effect of each trial on setup beyond the tree stage's estimate (worst +75.7 ps with the
base feed and hold cells), and the counts after routing, which are in the record of the first routed run that
followed.
