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

The base is a clean rebuild of release 1.3 (a2bbf49, ``make gds THREADS=8``), read from a copy of its
``6_final.def`` in ``build/attr_base``. Its placed DEF (``3_place.def``) dates each repair cell to placement or
later. The asking slew is the driver's worst
load slew on ``3_3_place_global.odb`` with the placement estimate, ahead of the electrical repair. The asking slack
is the driver's worst setup slack after the electrical repair, which is where the setup repair started. Both tables
were written by the diagnostic build's placement stage (``flow/diagnostic/place.tcl``), whose electrical repair
gave the same 12,931 buffers on 6,756 nets as the release's. ::

  make repair-classes DEF=build/attr_base/6_final.def REPAIR_PLACED=build/attr_base/3_place.def \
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

Where the base's cells come from
--------------------------------

At its input 7,973 of the 8,842 ``rebuffer`` cells (90%) lie on nets whose driver had 100 ps or more of setup
slack, and only 213 on nets whose driver failed. They are the inverter trees with which the setup repair's
buffering pass rebuilt nets that the electrical repair had already buffered. That pass took out 4,828 buffers
and put in 7,851 cells, nearly all inverters, and their nets have the same spans as the slew buffers' nets
(median 98 um against 93 um). Most of the setup repair's cells therefore do the electrical repair's job over
again on nets with slack to spare. Since an inverter is about half a buffer's area, the area of the swap is
much the same (528.0 um2 of ``rebuffer`` cells where 5,965 of the placement's slew buffers, 506.3 um2, are gone),
but the cell count and the power are not. The 6,966 slew buffers that stay were upsized from 604.0 to 786.5 um2.

The slew buffers sit on the crossbars' and the drain's long nets from flops (SDFHx1 and SDFHx2 drive 31% of them,
often through their QN inverter) and on the input ports' nets into the FIFOs. At placement the electrical repair
found 6,665 slew and 122 capacitance violations, and the nets that kept a buffer through to the routed base asked
for a median 182.5 ps, nearly twice the limit, with a span of about 100 um. Every net of the base has been
repaired, so it cannot tell which of these buffers the routed block needs. The diagnostic build below does.

Hold buffers come after the tree and serve short nets (median span 4.8 um) from flops into the banks and from
the ports into the FIFOs, as run l04 found. Their asking figure, the hold slack at the tree stage, was not
tabled, and they are not part of the diagnostic build.

The diagnostic build
--------------------

The diagnostic build takes the base's own global placement (``3_3_place_global.odb`` of a2bbf49) through the
electrical repair at the limits alone (``repair_design`` with no slew or capacitance margin, as the release's
placement stage runs it) and no setup repair, then the release's clock tree stage (``flow/cts.tcl`` unchanged),
then the tree, global route and routed stages with the electrical repair at the limits and neither setup nor hold
repair, detailed routing, extraction and sign-off's timing. There is no fill. The stage scripts are
``flow/diagnostic/*.tcl`` (make include ``flow/diagnostic.mk``). They ran on the release 1.3 scripts (a
checkout of a2bbf49 with the diagnostic files of 2c3a33a added) with 4 threads, in ``build/diag``, from a copy of
the release 1.3 build's global placement in ``build/attr_base``. The sign-off configuration is
``signoff/udine_ulgb.toml`` with its layout paths moved to ``build/diag``. ::

  make diagnostic diagnostic-signoff DIAG_PLACEMENT=build/attr_base/3_3_place_global.odb
  make diagnostic diagnostic-signoff DIAG_DIR=build/diag_unbuffered DIAG_SIGNOFF=build/diag_unbuffered_signoff \
    DIAG_REPAIR=0 DIAG_PLACEMENT=build/attr_base/3_3_place_global.odb
  make diagnostic-correlation DIAG_UNBUFFERED=build/diag_unbuffered

The electrical repair at placement gave exactly the release's table (12,931 buffers on 6,756 nets, 2,898 cells
resized), so the placed netlist is the one from which the release's setup repair started. Its setup figures
(WNS -307.6 ps) match the release's first row too.

.. list-table:: The diagnostic build by stage (setup at SS, the flow's own timing up to sign-off)
   :header-rows: 1

   * - Stage
     - Electrical repair
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
   * - placement (estimate, ideal clocks)
     - 12,931 buffers on 6,756 nets
     - 49,323
     - 7,917.2
     - -307.6
     - -43,045
   * - tree (estimate)
     - 64 buffers on 52 nets
     - 49,955
     - 8,178.8
     - -367.4
     - -60,383
   * - global route (before and after its repair)
     - 4,050 buffers on 3,769 nets, 3,561 cells resized
     - 54,005
     - 8,534.8
     - -330.6, -332.3
     - -70,242
   * - detailed route and its repair (extracted)
     - 96 buffers in three rounds, one net at double width
     - 54,101
     - 8,540.6
     - -243.9
     - -42,512
   * - sign-off, SS func
     -
     - 54,101
     - 8,540.6
     - -236.7
     - -40,700

Sign-off's lines (``build/diag_signoff``)::

  FAIL  electrical   12 of 13 items passed, 160 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[5]
  FAIL  slack        35 of 42 items passed, 161 s
          fail setup/func/SS: -0.23674 ns (at least 0), u_pusch0_mapper.u_write_port.wr_bank[1]$_DFFE_PP_/QN to
          u_srs_mapper.u_word_mapper.u_write_port.wr_data[31]$_DFFE_PP_/D; 393 of 25613 endpoints miss, by 40.7 ns in all

Slew and capacitance pass at every corner, so the electrical repair at the limits is enough for the routed block.
Setup misses as it was expected to, at SS only (TT +98.2 ps, FF +220.8 ps). Hold misses (-63.2 ps in shift at
SS) because hold repair was off, and the two scan inputs lack the hold buffers that the release puts at them,
which the port check counts as their buffer. The layout ends at 54,101 cells and 8,540.6 um2, against the base's
62,941 and 9,191.3, of which 8,071 cells and 512.0 um2 are hold buffers. Its slew buffers are 15,935 cells
(1,377.7 um2), 11,728 of them from placement and 4,207 from the later stages, against the base's 8,008 slew
buffers, 8,842 ``rebuffer`` cells and 680 ``remap`` cells (1,484.6 um2 in all). Without the setup repair's
upsizing (22,978 cells up in the release) the global route stage found 1,244 slew violations and added 4,050
buffers, where the base's later stages added 1,042.

Placement against sign-off
--------------------------

The comparison takes only what is the same in both databases: nets whose connections and driver cell did not
change from the placed to the routed diagnostic layout, and endpoints whose worst data path runs through the same
pins in both. The placed side is the flow's estimate after the electrical repair, with ideal clocks. The routed
side is timed in OpenROAD with sign-off's libraries, SPEF and constraints at SS in the functional mode
(``flow/diagnostic/signoff_timing.tcl``), which gives sign-off's WNS (-236.7 ps) and TNS (-40,700 ps) exactly.

.. list-table:: Correlation (``build/diag/reports/correlation.txt``)
   :header-rows: 1

   * - Figure
     - Pairs
     - Fit (sign-off against placement)
     - Spread (1 sigma)
     - Sign-off less placement, 5/25/50/75/95%
   * - worst slew of a net
     - 43,787 of 50,519 nets
     - 0.941 x + 1.5 ps
     - 6.2 ps
     - -11.9 / -1.7 / -0.3 / +0.3 / +8.7 ps
   * - setup slack, every endpoint
     - 21,320 of 25,929 endpoints
     - 1.001 x - 13.7 ps
     - 23.5 ps
     - -57.5 / -22.8 / -8.2 / -0.4 / +21.4 ps
   * - setup slack, endpoints under 200 ps at placement
     - 1,216
     - 0.920 x + 12.2 ps
     - 21.1 ps
     - -31.3 / -0.8 / +8.5 / +16.7 / +38.3 ps

The placement estimate of slew holds on the unchanged nets. Of the 532 nets that read 80 to 100 ps at placement,
161 read over 80 ps routed and none over 100, and of the 5,516 that read 60 to 80 ps, 100 go over 80. The
unchanged nets leave out those that the later repairs changed, though. At global route the estimate put 4,348
load pins over the limit, on 1,457 nets of the placed netlist that had read a median 61.1 ps at placement (all
but 51 under 80 ps) and now read a median 112.4 ps. Of these, 553 can be found in the unbuffered build below, where they read a median 118.2 ps
routed, so most of them do need the repair that global route gave them. Their median fanout is one, which fits
the single loads between pair channels that are routed round the banks.

Near the limit the setup estimate is good to about 20 ps. The unchanged paths under 200 ps at placement come out
a median 8.5 ps better at sign-off, with a spread of 21 ps, and 5% of them lose more than 31 ps.

The setup repair's violators
----------------------------

The setup repair at placement reported 393 failing endpoints from -307.6 ps. Its wires are taken a little worse
than the plain estimate, which finds 388 endpoints under zero, so the 393 worst endpoints at placement (slack up to
+0.7 ps) stand in for its list.

.. list-table:: The 393 worst placement endpoints at sign-off
   :header-rows: 1

   * - Routed
     - Endpoints
     - Same path
     - Placement slack, median and worst (ps)
     - Sign-off slack, median and worst (ps)
   * - fail
     - 342
     - 156
     - -132.2, -307.6
     - -115.8, -236.7
   * - pass
     - 51
     - 33
     - -4.1, -33.6
     - +19.0, +0.6

The 342 that fail with routed wires and the built tree are the arbitration paths of the layer-0 sources. Most
start at ``u_pusch0_mapper``'s write port (its bank select and row), run through ``u_xbar0``'s grant and the ready
logic of the other two layer-0 writers, and end at the PUCCH and SRS write ports' data registers (145 endpoints
each) and at the bank input registers. 32 start in ``u_drain`` and end at ``u_pusch0_mapper``'s write port or
the bank data registers. Only 51 came from the estimate, all within 34 ps of zero, in the bank data registers
of ``u_xbar0`` and the data registers of ``u_pusch0_mapper``. Sign-off's failing set is again 393 endpoints, 51
of them outside the placement's list.

These paths are made of the electrical repair's buffers. The worst path (-236.7 ps) has 17 slew buffers, 607 ps
of its 1,092 ps of data path, with up to six of them in a row. Over the 393 endpoints that fail at sign-off the
worst path holds a median 16 slew buffers (most 20) of 28 stages, with a median 478.1 ps of buffer delay, and every
miss is under half of that delay.

Nets buffered for slew at placement, left unbuffered
----------------------------------------------------

A second build with ``DIAG_REPAIR=0`` leaves out the electrical repair at every stage, and keeps the tree stage's
port buffers, tree and scan enable tree (``build/diag_unbuffered``, sign-off in ``build/diag_unbuffered_signoff``:
47,286 pins over the slew limit at SS, setup -966.3 ps). The nets that placement buffered are found there by their
driver, an input port's by the port buffer that the tree stage puts behind every input.

.. list-table:: The 6,738 drivers whose nets placement buffered, routed without the buffers (SS)
   :header-rows: 1

   * - Driver
     - Nets
     - Over 100 ps
     - Over 80 ps
     - At most 80 ps
     - Median (ps)
   * - cells
     - 6,236
     - 5,240
     - 6,029
     - 207
     - 159.4
   * - input ports, behind their port buffer
     - 502
     - 1
     - 5
     - 497
     - 49.8
   * - all
     - 6,738
     - 5,241
     - 6,034
     - 704
     - 150.4

The repair reported 6,756 nets, and its buffers trace back to 6,738 drivers. A driver's own input has no buffers
in this build either, so its output slew reads a little high. The nets that the diagnostic build left unchanged
and that read 40 to 100 ps at placement read a median 4% higher in the unbuffered build.

Causes and where the cells can go
---------------------------------

The figures point at four causes, in order of cells.

1. The setup repair before the tree sizes and buffers the whole design. 90% of its ``rebuffer`` cells sit on
   nets with 100 ps or more of slack at its input, and so do 6,068 of the 6,547 synthesized cells that are larger
   in the routed base than in the placement it started from (93%), while only 342 endpoints need it. A setup
   repair before the tree that works on failing paths alone should keep the electrical repair's buffers and add
   cells only on the arbitration paths. The correlation gives its margin. Near the limit the placement estimate
   is a median 8.5 ps pessimistic with a spread of 21 ps, and 5% of the paths lose more than 31 ps, so a margin
   of about 30 ps keeps 95% of the unchanged paths met at sign-off.
2. The electrical repair builds chains of small buffers along the long nets from weak drivers, and those chains
   make the failing paths (16 buffers and 478 ps on the median failing path). The crossbar and drain nets from
   SDFHx1 flops and their QN inverters are the ones to give a stronger driver near the loads, as the plan
   proposes. That removes buffers and the setup repair's need at once. In the diagnostic build the global route
   stage had to add 4,050 more buffers, because nothing had been upsized, so the driver choice matters to the
   later stages too.
3. Input ports are buffered twice. The placement's electrical repair sees the port's own driving cell and buffers
   502 port nets (1,818 buffers at placement). The tree stage then puts a BUFx4 at every input port, and behind it
   497 of the 502 nets meet 80 ps with no other buffer. In the base, 821 slew buffers and 568 ``rebuffer`` cells
   (107.1 um2) still hang on port nets. Buffering the ports before the placement's repair would take them out.
4. The nets themselves. 5,240 of the 6,236 cell-driven nets that placement buffered read over 100 ps routed
   without their buffers, and 6,029 over 80 ps. These buffers are needed at the synthesized drive strengths, and
   only a stronger driver (cause 2) can make some of them go.

Hold buffers (8,071 cells, 512.0 um2) were not attributed here.

What was not checked
--------------------

The diagnostic build was timed at SS in the functional mode only for the correlation. Sign-off ran slack and
electrical only, and nothing else (no DRC, LVS, power or IR). Paths through the SRAMs rest on their typical-only
views and are estimates. The setup repair's own list of 393 endpoints is not printed by the layout program, so the
393 worst endpoints of the plain estimate stand in for it. The asking figure of the hold buffers and of the clock
tree was not tabled. The unbuffered build's slews carry the unbuffered inputs of their drivers, which reads about
4% high.
