Clock trunk and leaf trees
==========================

Run 1 built the clock structure of the plan on the placed database of commit d55ba47 (48,263 cells): a trunk
of BUFx16f buffers on M6 and M7 at double width and spacing from the southwest pin, taps in the west region and
along the middle channel, and leaf trees built below the taps by the tree builder (``-clk_nets`` on the tap
nets, the nets behind the 24 FIFO clock gates and ``ring_clk``). The SRAM clock pins were taken off the clock
net before the tree and given their own buffers after it. The scratch trials before run 1 were timed on
placement estimates at SS with the late derate, and the figures below are the registers' clock arrival.

First trunk
-----------

The first trunk had five stages to each tap (root, feed, hub, branch, tap) and hung the clock gates on the
west taps like any register. The tree builder balances each listed net on its own, so nothing balanced the
gated branches against the rest.

.. code-block:: none

   Clock clk            min      max
   network latency    253.6    451.9   (u_fifo_srs.g_entry[0].entry[16], behind a clock gate)
   skew                        198.3

The path to that register showed 205 ps of trunk before the tap's tree, four levels below the tap, the gate,
and three more levels behind the gate. The tree builder also put a root buffer of its own right at each tap,
driving a single load (``clock_tap_3/Y``, fanout 1, 4.1 fF), which only added a stage.

Fixes
-----

* The builder's root buffer beside each tap is removed after the tree is built, so the tap drives the next
  level.
* The clock gates hang on a tap of their own (``clock_tap_gates``, at the gates' centre), fed ahead of the hub
  by a branch buffer of its own. Fed straight from the root, the gated registers came 35 ps before the mean
  and 1,155 flop-to-flop hold misses appeared at FF; fed from the hub they came last and every input port,
  whose hold counts from the mean arrival, failed hold into the FIFO entries (2,154 ends at SS, worst -57.8 ps).
* Taps near the root (the two southern west taps) get a delay buffer ahead of them when their registers' mean
  arrival lies a stage or more before the latest tap's.
* An empty tap (the east strip had no register of its own) is removed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency min to max (ps)
     - Spread (ps)
   * - first trunk
     - 253.6 to 451.9
     - 198.3
   * - gates on their own tap at the hub
     - 275 to 339
     - 64
   * - gates on their own branch, early taps delayed
     - 273 to 330
     - 57

Run 1 then repaired setup and hold after the tree and at global route, with no overflow (1,018 gcell edges over
the adjusted capacity, all with free tracks) and 58,108 cells. It put 6,319 LVT hold buffers in after the tree
and 2,427 more at global route, because the flow's own don't-use list bars the RVT buffers that the plan keeps
for hold. Run 2 frees them for hold repair alone.

Later the routed runs measured the slew at the hub's input at 92 ps on extracted wires, since the root drove
about 200 um of trunk in one stage. A feed buffer halfway now takes the hub and the gates' branch; it cost
12 ps of latency (run 6).
