a01 Repair cells by the step that added them
============================================

A quarter of the release 1.3 base's standard cells are buffers and inverters that the repair steps put in. Before
any of them can be taken out we need to know which step added each one, on which net, and what that step saw on the
net when it did. Every step names its cells (``load_slew*`` for the electrical repair, ``rebuffer*`` and ``remap*``
for the setup repair, ``hold*`` for hold repair, and the flow's own names for the tree, scan enable tree, port
buffers and spares), so ``checks/repair_classes.py`` classes each cell of a DEF by name and fails on a name that
it does not know. For each repair cell it walks upstream through the other repair buffers to the net's own driver,
then downstream again to the net's end loads, and records the driving unit and cell, the end loads, the span of
driver and loads, the routed wire of the net with its buffers, and, from driver tables written at the stage ahead
of each repair, the slew or setup slack that the repair saw at that driver.

The base is a clean rebuild of release 1.3 (a2bbf49, ``make gds THREADS=8``), read from its ``6_final.def``. Its
placed DEF (``3_place.def``) dates each repair cell to placement or later. The asking slew is the driver's worst
load slew on ``3_3_place_global.odb`` with the placement estimate, ahead of the electrical repair. The asking slack
is the driver's worst setup slack after the electrical repair, which is where the setup repair started; both tables
were written by the diagnostic build's placement stage (``flow/diagnostic/place.tcl``), whose electrical repair
gave the same 12,931 buffers on 6,756 nets as the release's. ::

  make repair-classes DEF=build/udine_ulgb/6_final.def REPAIR_PLACED=build/udine_ulgb/3_place.def \
    REPAIR_SLEW=build/diag/reports/3_3_place_global_drivers.tsv \
    REPAIR_SLACK=build/diag/reports/3_place_drivers.tsv REPAIR_OUT=build/checks/release_1_3_classes

Classes of the release 1.3 base
-------------------------------

.. list-table:: Standard cells of the release 1.3 base by class (taps, end caps, fill and SRAMs left out)
   :header-rows: 1

   * - Class
     - Name
     - Cells
     - Area (um2)
     - Share of cell area
   * - synthesized logic
     - ``u_*.*``, ``_N_``
     - 21,644
     - 2,329.8
     - 25.3%
   * - synthesized flops
     - ``u_*.*``
     - 11,526
     - 4,242.2
     - 46.2%
   * - synthesized clock gates
     - ``u_*.*``
     - 222
     - 144.9
     - 1.6%
   * - slew and capacitance buffers
     - ``load_slew*``
     - 8,008
     - 882.3
     - 9.6%
   * - wire-length buffer
     - ``wire*``
     - 1
     - 0.1
     - 0.0%
   * - setup rebuffering buffers and inverters
     - ``rebuffer*``
     - 8,842
     - 528.0
     - 5.7%
   * - logic rebuilt by setup repair
     - ``remap*``
     - 680
     - 74.3
     - 0.8%
   * - hold buffers
     - ``hold*``
     - 8,071
     - 512.0
     - 5.6%
   * - clock tree
     - ``clkbuf_*``, ``clock_trunk_*``, ``clock_tap_*``, ``clock_strip_*``
     - 548
     - 127.7
     - 1.4%
   * - scan enable tree
     - ``scan_enable_*``
     - 597
     - 75.5
     - 0.8%
   * - scan chain end buffers
     - ``scan_chain_end_buffer_*``
     - 9
     - 0.7
     - 0.0%
   * - port buffers
     - ``input*``, ``output*``, ``test_mode_port*``
     - 705
     - 55.8
     - 0.6%
   * - spare cells
     - ``spare_x*_y*_*``
     - 2,088
     - 218.2
     - 2.4%
   * - standard cells in all
     -
     - 62,941
     - 9,191.3
     -

The totals equal the base's ``cell_area_um2`` figure. Of the 8,008 slew buffers 6,966 (786.5 um2) date from
placement and 1,042 (95.7 um2) from the later stages. Every ``rebuffer`` cell dates from placement, 499 of the 680
``remap`` cells too, and no hold buffer.

.. list-table:: Nets that the repair cells serve (medians, with the 90th percentile in parentheses)
   :header-rows: 1

   * - Class
     - Driver nets
     - Driving units
     - Driving cells
     - End loads
     - Span (um)
     - Routed wire (um)
     - Asking figure
   * - slew and capacitance buffers
     - 4,544
     - u_xbar0 1,563, u_xbar1 1,206, u_drain 1,198, ports 821, u_pusch0_mapper 548
     - SDFHx1 1,849, INVx1 1,133, port 821, INVx2 678, SDFHx2 621
     - 4 (85)
     - 93 (265)
     - 120 (392)
     - placement cells: slew 182.5 ps (668.7), 5,863 of 6,797 over 100 ps
   * - setup rebuffering
     - 3,026
     - u_xbar0 2,717, u_drain 916, u_xbar1 911, u_pusch0_mapper 849, u_srs_mapper 761
     - SDFHx1 1,912, INVx1 1,665, INVx2 944, SDFHx2 601, INVx3 573
     - 4 (18)
     - 98 (279)
     - 119 (404)
     - setup slack 450.5 ps (10th percentile 200.3), 213 of 8,559 under 0
   * - hold buffers
     - 5,873
     - u_xbar0 1,717, u_xbar1 1,437, ports 1,265, u_fifo_pucch 544, u_fifo_srs 495
     - SDFHx1 4,573, port 1,265, SDFHx2 619, INVx1 454
     - 2 (4)
     - 4.8 (74)
     - 6.0 (75)
     - hold slack not tabled
   * - logic rebuilt by setup repair
     - 680
     - u_prb_map 138, u_drain 101, u_pusch1_mapper 49, u_desc_engine 49
     - AOI21x1 98, AO22x1 72, INVx1 62
     - 1 (4)
     - 2.2 (77)
     - 2.1 (99)
     - not tabled

A driving unit is the top-level instance of the net's driver. Synthesis leaves the inverters behind the flops'
QN pins at the top level under bare numbers, so those take the unit of the flop that drives them. The span is
the half perimeter of the box round the driver and the end loads, which is the net that the repair found before
it buffered it.

Where the cells come from
-------------------------

The setup repair's own figures are the plainest. At its input 7,973 of the 8,842 ``rebuffer`` cells (90%) lie
on nets whose driver had 100 ps or more of setup slack, and only 213 on nets whose driver failed. They are the
inverter trees with which its buffering pass rebuilt nets that the electrical repair had already buffered: the
pass took out 4,828 buffers and put in 7,851 cells, nearly all inverters, and their nets have the same spans as
the slew buffers' nets (median 98 um against 93 um). Most of the setup repair's cells therefore do the electrical
repair's job over again, on some 3,000 nets with slack to spare, at about 1.6 cells for each buffer they replace.

The slew buffers sit where the design description expects them: the crossbars' and the drain's long nets from
flops (SDFHx1 and SDFHx2 drive 31% of them, often through their QN inverter) and the input ports' nets into the
FIFOs. At placement the electrical repair found 6,665 slew and 122 capacitance violations, and the nets that kept
a buffer through to the routed base asked for a median 182.5 ps, nearly twice the limit, with a span of about
100 um. Those nets need a repeater at some point. What the figures cannot say is how many of them would have
met the limit with a stronger driver, or with a repair aimed at the limit alone, since every net of the base has
been repaired. That is the diagnostic build's job.

Hold buffers come after the tree and serve short nets (median span 4.8 um) from flops into the banks and from
the ports into the FIFOs, as run l04 found. They are not part of this attribution.
