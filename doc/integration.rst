Integration notes
=================

The modem has two Udine-ULGB blocks, one per uplink carrier, and both are this same hard block. This page is
for the engineer who places them in the chip.

Clocks and resets
-----------------

``clk`` enters at the southwest corner, where the modem's clock spine lands, and the block's tree starts at that
pin. ``ring_clk`` is asynchronous to ``clk``. Both resets are asynchronous active-low inputs on the south edge and
are synchronized inside, so they need no timing at the chip level beyond their recovery in the block. Either
reset may be asserted alone, with the outcome given in :doc:`interface`.

Ring
----

The two blocks sit on the modem's configuration ring in series, and software addresses each by its hop count
from the ring master. A block passes every beat in one ``ring_clk`` cycle, so the second block's hop count is one
more than the first's. The ring ports have 4 ns each way on ``ring_clk``.

Port budgets
------------

Every budget is counted from the mean arrival of ``clk`` at the block's registers. Inputs are taken as driven by
BUFx2_ASAP7_75t_L, the clocks by BUFx8_ASAP7_75t_L, and every output as loaded by 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget each way
   * - ``pusch0_*``, ``pusch1_*``
     - west
     - 330 ps
   * - ``ref_*``
     - west
     - 400 ps
   * - ``pucch_*``, ``srs_*``
     - north
     - 470 ps
   * - ``desc_*``
     - north
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - 4 ns on ``ring_clk``
   * - ``ifft_*``
     - east
     - 380 ps

In scan shift every timed port has 3 ns each way at 100 MHz.

Power
-----

The block's supply pins are its M9 straps, where the chip's grid lands. Signals use M1 to M7 only, so the chip
may route over the block on M8 and M9 only with its own power. The static IR-drop limit of 3% per rail is shared
with the chip's grid, because the drops add.

Test
----

Scan has eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``ring_clk`` (bit 8). The
scan flops have only an inverted output, so a chain may invert; the chain's length and polarity are in the
hand-off. ``test_mode`` holds both internal resets inactive, and ``scan_en`` enables the clock gates during
shift. In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held low, and the constraints of that mode
take them as constants.
