Runs
====

One row per layout run that decided something. Figures are at the slow corner (SS) in functional mode unless the
record says otherwise; setup slack before the clock tree is with ideal clocks. Cells are placed standard cells
without taps, fill and decap. The record of each run is the ``.rst`` file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`r01_first_placement`
     - 439c1c1
     - placement, FIFO_DEPTH 8
     - 0 (worst +72.6)
     - 0
     - not timed
     - not routed
     - not routed
     - 53,435
     - 9,418
   * - :doc:`r02_fifo_depth`
     - da6665c
     - placement, FIFO_DEPTH 4 and 6
     - 0 (worst +126.7 and +57.9)
     - 0
     - not timed
     - not routed
     - not routed
     - 48,020 and 51,381
     - 7,973 and 8,662
   * - :doc:`r04_trial_placement`
     - d55ba47
     - placement, FIFO_DEPTH 4
     - 0 (worst +71.7)
     - 0
     - not timed
     - not routed
     - not routed
     - 48,263
     - 8,032

The bench and mutant runs on the integrated RTL are recorded in :doc:`r03_bench_and_mutants`.
