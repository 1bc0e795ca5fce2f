l05 Routing at the mouths of the southern pair channels
=======================================================

The first run with the hold changes of :doc:`l04_hold_buffers` (RTL at 98f090b, flow at 9cd530b) did not finish
detailed routing. The router left 39 violations, all on M6 and all in one window at the south end of the channel
between banks 4 and 5 of layer 1:

.. code-block:: text

   [WARNING DRT-9910] 39 violations are left after 8 rounds; this call does not close the route.
   [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots. Cure: fewer wires over
   blocks (most over u_xbar1.g_bank\[5\].u_ram.u_sram): move or turn them so that buses go round, widen the
   channels, or thin out the supply straps that cross them.
   [ERROR RCX-0577] 65 faults of the layout; no parasitics are kept.

Run 16 had routed the same window, but its global route already showed it as the one hot spot: 726 of 809
congested gcell edges lay within x 220 to 240 um and y 0 to 20 um, against 778 of 1,010 in this run. Run 16 had
closed by a narrow margin.

Cause
-----

The southern banks' read pins sit low on their channel side, and the capture registers and the drain's first mux
stages are placed beside them. In a 24 x 15 um window at the mouth of the fourth channel the placer had put 961
cells, the drain's OA332, OA331 and AO32 mux cells and about 450 slew buffers, at the full placement density. The
mux stages hand their words from channel to channel along the south edge, and over the banks M6 is the only
horizontal layer (M1 to M4 are blocked there). The violating nets were drain nets and their slew buffers running
east and west at y of 7 to 15 um.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - two more calls of the router from its own wires, as its message suggests
     - 39 violations after each call, 10 minutes each
   * - a global-route adjustment of 0.6 on M6 over each southern channel mouth
     - 40 violations after the first call; the global router's hot spot moved little (937 entries against 778)
   * - timing- and routability-driven global placement, with that adjustment
     - hot spot at global route 900 entries; not routed
   * - a partial blockage at 40% density over the lowest 20 um of each southern pair channel during global
       placement, with and without the adjustment
     - routed clean in 40 and 51 s, against over 10 minutes and 39 left

With the blockage the lowest 20 um of a channel hold about 60 cells per 5 um band instead of 150, and the drain's
stages spread north up the channel (build trial at 4 threads). The blockage only steers the global placement;
the detailed placer reads a blockage as a hole in the rows, so it is removed before legalization. The flow keeps
both the blockage (``CHANNEL_MOUTH_DENSITY``, ``CHANNEL_MOUTH_HEIGHT``) and the M6 adjustment at the mouths
(``CHANNEL_MOUTH_ADJUSTMENT``), the combination that routed in 40 s. The router is now called up to three times,
and the stage fails if violations are left (``detailed_route_closed`` in ``flow/load.tcl``).

Not checked here: the drain paths' setup after the stages moved north, which the routed runs that followed
report.
