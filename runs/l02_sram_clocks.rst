SRAM clocks and hold repair
===========================

The 2,354 SRAM input pins carry a flat 50 ps hold check, and the base repairs them against 10 ps of hold
uncertainty, so that the next stepping's ECO finds them met. An SRAM whose clock comes a little before its own
bank input registers' needs fewer buffers there, and its read path to the capture registers gains the same
time. Runs 2 to 5 tried three ways of feeding the SRAM clock buffers, all at SS on placement estimates for the
"ahead" column (register clock arrival less SRAM clock arrival).

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM buffer fed from
     - Ahead (ps)
     - Hold buffers, tree and global route
     - Cells at global route
     - WNS at global route (ps)
   * - 2
     - up the leaf tree until 30 ps ahead, the tap's own net allowed
     - 8 to 52
     - 5,841 and 2,386
     - 57,916
     - +49.7
   * - 3
     - up the leaf tree, never the tap's net
     - -8 to +12
     - 8,110 and 3,690
     - 61,758
     - +4.6
   * - 4
     - one feed buffer beside each tap
     - -3 to +24
     - 7,960 and 2,342
     - 59,977
     - +35.4
   * - 5
     - one feed buffer for each row of banks below a tap, at its SRAM pins' centre
     - 9 to 33
     - 7,544 and 2,385
     - 59,163
     - +80.6

Run 2 had the best count, but three SRAM buffers hung on the far end of a tap's trunk wire, and their inputs
saw 104 to 130 ps of clock slew against the 60 ps limit:

.. code-block:: none

   u_xbar0_g_bank6_u_ram_u_sram_clock112108/A   60.0  130.0  -70.0 (VIOLATED)
   u_xbar0_g_bank5_u_ram_u_sram_clock112109/A   60.0  115.7  -55.7 (VIOLATED)
   u_xbar0_g_bank4_u_ram_u_sram_clock112110/A   60.0  103.8  -43.8 (VIOLATED)

Run 3 kept the buffers off the trunk, but one level below the tap leaves the SRAMs level with their registers,
and 2,000 more hold buffers went in. Setup at global route fell to +4.6 ps, because the hold buffers sit on the
arbitration paths too. Run 3 also ran a second slew repair after hold repair, which added 600 buffers and left
169 slew violators against 178, so it was dropped. In run 4 one feed buffer per tap drove every SRAM buffer
of the tap's four banks, and the 200 um of wire behind it cost what the tree's levels cost. Run 5 split the feed
by row of banks and placed it among the SRAM clock pins, which kept the clock slew within limits and brought
the southern row 20 to 33 ps ahead. The northern row stays 9 to 18 ps ahead, since its clock pins lie farther
from the middle channel.

Hold buffers are RVT from run 2 on. The flow's don't-use list bars RVT for every other step, so hold repair frees
BUFx2, BUFx3 and BUFx4 RVT for its own call alone; that cut the hold buffers after the tree from 6,319 to 5,841.

Before hold repair in run 4 the misses were, by kind of end (SRAM inputs at 10 ps of uncertainty, scan_en free
so that the shift paths count):

.. list-table::
   :header-rows: 1

   * - Ends
     - SS count
     - SS worst (ps)
     - FF count
     - FF worst (ps)
   * - register data inputs
     - 1,941
     - -24.6
     - 1,757
     - -15.3
   * - scan inputs
     - 88
     - -20.8
     - 315
     - -29.3
   * - SRAM inputs
     - 3
     - -4.3
     - 2,134
     - -31.1

Nearly all the register data misses are input ports into the FIFO entries: ``srs_tdata`` alone gave 511 at FF.
The port delays count from a register at the mean clock arrival, whose clock path shares only the root and the
feed with the FIFO entries' gated branch, so the 5% early and late derates on 280 ps of unshared tree take about
28 ps from every input's hold. A trial that fed the gated branch straight from the feed brought the gated
registers 40 ps before the mean; that cut the misses at SS from 1,941 to 854, but ``srs_tdata`` still missed
into all four entries, and the gated port registers stood within a few ps of the 47 ps port-skew bar. The
balanced branch stays, and the ports take their hold buffers.

In the final layout of run 6 there are 10,514 hold buffers (8,651 BUFx2 and 1,760 BUFx4 RVT), 819 um2, which is
9.1% of the standard-cell area against the 10% of the specification.
