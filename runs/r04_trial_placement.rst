r04 Trial placement at FIFO_DEPTH 4
===================================

This run placed the design at the chosen ``FIFO_DEPTH`` of 4 with the committed constraints, in which each scan
port now has its chain's clock. Synthesis gave 38,188 cells with 11,526 registers, and its estimate of the layout
met 941 ps with 2 ps to spare.

The trial outline came out at 313.2 x 196.6 um of core (1.6:1) from the sizing report:

.. code-block:: text

   synthesized cell area        6049.2 um2
   scan flops                    11522     (+841.1 um2)
   SRAM input pins                2354     (+343.2 um2 hold buffers)
   tree and repair              1693.8 um2
   taps, estimated               488.3 um2
   macro area                  23194.0 um2
   core                        313.200 x 196.560 um (61562.6 um2)

Placed utilization is 51.4%, because the allowance for the tree, hold buffers and repair is only partly used at
this stage. The outline is fixed at RTL freeze from the routed area of the first full pass.

Placement met timing at SS in functional mode with scan flops, clock gates, 5% OCV and uncertainty in, with
ideal clocks. The worst paths lie in the west region: the descriptor engine's command register into the PUSCH
mappers' framing counters, and the drain's PRB index into its per-bank mask registers.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   71.7  u_desc_engine.sym_cmd[48]$_SDFFE_PP0P_/QN  42,143   u_pusch0_mapper.u_frame.remaining[8]$_SDFFE_PP0P_/D  38,132
   77.0  u_drain.prb[0]$_SDFFE_PP0P_/QN             108,111  u_drain.word_mask[5]$_DFFE_PP_/D                     163,110
   placed standard cells 48263, area 8031.9 um2
   PASS floorplan and scan

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`r01_first_placement`
     - This run
   * - ``FIFO_DEPTH``
     - 8
     - 4
   * - synthesized cells
     - 43,087
     - 38,188
   * - placed cells
     - 53,435
     - 48,263
   * - worst setup slack
     - +72.6 ps
     - +71.7 ps
   * - scan chains
     - 8 x 1,790, 179
     - 8 x 1,418, 179

The east output register was placed in the bank channels at x 183 to 285 um rather than in the east strip, and
the PRB map in the west region rather than the middle channel; both meet timing with margin. Hold, the clock tree,
routing and shift-mode timing were not run in this run.
