r02 FIFO depth against the placed cell count
============================================

``FIFO_DEPTH`` is the area lever, accepted from 4 to 12. The count to aim at is about 50,000 placed standard cells,
taps, fill and decap not counted. The same flow placed the design at three depths.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Synthesized cells
     - Registers
     - Placed cells
     - Worst setup slack
     - ``fill_cycles``
   * - 8
     - 43,087
     - 14,504
     - 53,435
     - +72.6 ps
     - 832
   * - 6
     - 41,719
     - 13,018
     - 51,381
     - +57.9 ps
     - not run
   * - 4
     - 38,993
     - 11,526
     - 48,020
     - +126.7 ps
     - 828

Each entry of the six FIFOs costs about 850 placed cells in all. The clock tree and the hold buffers at the
2,354 SRAM inputs are still to come. The tree adds about 1,000 cells, and the plan's hold budget of two buffers an
input adds up to 4,700, so depth 4 lands between about 49,000 and 53,700 and depth 6 between about 52,400 and
57,000. Depth 4, the low end of the accepted range, comes nearest 50,000 in every case, and the design is set to
it. The bench passes at depth 4 with ``fill_cycles`` 828.

If hold repair adds the full budget, the design stays above 50,000 at the end of the range. That is then said with
the measured figure, and neither the function nor the count is padded or cut to reach it.
