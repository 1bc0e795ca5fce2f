r01 First placement of the full design
======================================

The first synthesis of the integrated RTL at ``FIFO_DEPTH`` 8 gave 43,345 cells with 14,504 registers
(``reports/synth_results.txt``). Its own estimate, with ideal clocks and wires by fan-out, showed -161.7 ps on the
descriptor FIFO's read pointer into the table loader and -158 ps from ``ifft_tready`` into the drain's head
pointer. Both paths were weak cells driving large fan-outs, which placement repair sizes, so the RTL was left as
it was and the design was placed.

The first placements let the global placer repair timing as it went, and it added about 21,000 inverter pairs,
66,446 cells in all. Placement now keeps the netlist through timing-driven global placement and repairs once after
legalization, which gave 55,992 cells and 4% less area on the same netlist, with the worst slack 103 ps better.
A setup repair after legalization also removed the pairs that had been left on a ripple adder of the descriptor
engine.

With scan swapped in after the floorplan and the chains stitched after the first global placement, placement
met timing at SS in functional mode.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   u_pusch0_mapper.state[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  884.8  812.2   72.6 (MET)
   placed standard cells 53435, area 9417.7 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Placer repairs
     - Repair after legalization
   * - cells
     - 66,446
     - 55,992, then 53,435 on the 16:40 netlist
   * - worst setup slack
     - about -30 ps
     - +72.6 ps

The worst paths all lie in the west region, from a FIFO read pointer into a mapper, and are logic depth rather
than wire. The placement stage stopped on 18 unconstrained endpoints, the nine ``scan_out`` ports and the first
scan input of each chain, because the functional constraints gave them no clock. The timing above came from a
copy of the constraints with those delays added, and :doc:`r04_trial_placement` repeats it with the committed fix.
The placed count of 53,435 before the tree and hold repair is above the plan's 50,000, which :doc:`r02_fifo_depth`
takes up. Hold, the tree, routing and shift-mode timing were not run.
