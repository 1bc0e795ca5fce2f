Routed layouts and the first full sign-off runs
===============================================

Runs 4 to 9 went through detailed routing, fill, the final views and the GDS. Detailed routing takes under two
minutes on eight threads here and ends with no violation in every run, so each change below was judged on a
complete layout. Timing is the flow's own, on extracted wires at SS and FF, and all of it rests on the SRAMs'
typical-only views.

Run 4 and the netlist names
---------------------------

Run 4 met setup (+87.8 ps) and hold (+5.3 ps) on extracted wires. Its netlist could not be read by sign-off,
because each SRAM clock buffer had the same name as its net:

.. code-block:: none

   ERROR crossings    0 of 1 items passed, 22 s
     error run: yosys exited with 1: .../layout/final.v:120746: ERROR: Cannot add cell
     `\u_desc_engine_u_table0_u_sram_clock' because a signal with the same name was already created

The buffers are now ``..._clock_buffer`` on the net ``..._clock``. Run 4 also left 77 pins over the 100 ps slew
limit once the wires were extracted, so from run 5 on a repair stage after detailed routing reads the extraction,
repairs slew and hold, and routes the changed nets again, in rounds.

Run 6, the first full sign-off
------------------------------

Run 6 added the feed buffer between the root and the hub (92 ps of clock slew at the hub's input in run 5).
``signoff run signoff/udine_ulgb.toml --out build/signoff_full`` took 35 minutes and ended:

.. code-block:: none

   FAIL  electrical   6 of 13 items passed, 584 s
     fail slew/func/SS: 494 pins over; worst load_slew124516/A 0.2566 ns (at most 0.1),
          u_xbar1.cap_data[517]$_DFFE_PP_/SE 0.2564 ns (at most 0.1)
     fail port_buffers: 55 ports meet logic with no buffer or pad between: desc_tvalid, pucch_tvalid, ...
   FAIL  slack        36 of 42 items passed, 589 s
     fail hold/func/FF: -0.006328 ns (at least 0), desc_tdata[56] to u_fifo_desc.g_entry[1].entry[56]$_DFF_P_/D;
          13 of 25409 endpoints miss
     fail hold/shift/SS: -0.077351 ns (at least 0), scan_in[4] to u_xbar1.cap_data[7]$_DFFE_PP_/SI;
          13 of 25418 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  routing, drc, lvs, ir, power, crossings, equiv, gatesim
   SIGNOFF FAIL udine_ulgb (not signed off): 25 passed; failed: mutants, slack, electrical, record

Setup passed at every corner (+19.1 ps). The misses had three causes.

* The scan enable tree. Functional timing holds ``scan_en`` at 0, so the flow's slew repair and its own reports
  left that tree alone, while sign-off checks its slew. The upper levels of the tree were BUFx4f cells driving
  buffers across the die. The tree now takes larger cells level by level (BUFx4f for 24 scan flops, then BUFx8,
  BUFx12f and BUFx16f) with a BUFx16f root at the port, and slew repair runs with the case analysis lifted.
* Ports. The layout never buffered its ports, so 55 inputs met logic straight away, and the hold repair left the
  nets of ``scan_in[4]`` and ``scan_in[5]`` alone, whose first flops lie next to the port. Every switching port now
  gets a BUFx4 LVT buffer after placement, and ``test_mode`` one by hand.
* Shift hold. The functional constraints time no path from ``scan_in`` at all, so a stage after the tree's repair
  now repairs hold with the shift constraints. Before it, the flow's shift timing showed
  ``u_xbar1.cap_data[7]/SI`` at -54.7 ps at SS; after it, +2.7 ps at FF.

The row ``udine_ulgb:mutants:all`` failed because nothing fails under it any more, and ``record`` because
``runs/signoff.csv`` had no row yet.

Runs 7 to 9
-----------

Run 7 made these changes, and its slew repair after routing, in three rounds, hung buffers on the drain's
output path without regard to setup: -91.2 ps at ``u_drain.ifft_tdata[156]``. Run 8 repairs setup after each
round (+7.3 ps). Run 9 added the shift hold stage.

.. list-table::
   :header-rows: 1

   * - Run 9, stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - tree built
     - +21.5
     - 0
     - -30.5
     - 49,516
     - 8,228
   * - repaired after the tree
     - +93.0
     - 0
     - +4.3
     - 55,976
     - 8,718
   * - global route
     - -38.2
     - -103.7
     - +4.4
     - 59,278
     - 8,988
   * - detailed route, extracted
     - +45.0
     - 0
     - +2.3
     - 59,278
     - 8,988
   * - repaired after routing, final
     - -0.0
     - -0.0
     - +2.3
     - 60,186
     - 9,062

.. figure:: l03_routed.png

   Run 14 after routing, without the supply nets. The banks stand in two rows with the middle channel between,
   and the west region holds the FIFOs, mappers and the descriptor engine.

Global route had no overflow (1,048 gcell edges over the adjusted capacity, all with free tracks) and detailed
routing no violation. The core is 52.9% used. The last seven slew misses in the flow's report are single-load
nets between the pair channels of the southern row, such as ``load_slew126732/A`` at 139 ps: M4, the lower
horizontal layer, is blocked over the banks and M6 is crowded there by the crossbar, so these 42 um nets are
routed round through the middle channel (25 to 30 fF of wire) and no buffer can sit on their way. The worst setup
path is the drain's word mask to its output register, which launches 54 ps after its capture clock.

The ECO of the next stepping will find, in run 9 on the flow's own extraction at both corners: no SRAM input
with less than 5 ps of hold slack, since those were repaired against 10 ps; 30 register ends in functional
timing and 33 in shift (scan inputs) with under 5 ps, which fail once the uncertainty is 10 ps; and 22 data nets
between 80 and 100 ps of slew. That is some 85 instances to change, far inside its 4% (about 2,400). The hold buffers number 8,925 (701 um2, 7.7% of the cell area) and SLVT cells are 1.8% of the cells.

Run 9 in sign-off
-----------------

The second full run (``--record``, so that ``runs/signoff.csv`` holds its figures) passed 26 checks, the port
buffers and the scan enable tree among them, and failed two:

.. code-block:: none

   FAIL  electrical   7 of 13 items passed, 324 s
     fail slew/func/SS: 7 pins over; worst load_slew126732/A 0.1317 ns (at most 0.1)
   FAIL  slack        36 of 42 items passed, 332 s
     fail hold/func/SS: -0.01267 ns (at least 0), pucch_tdata[9] to u_fifo_pucch.g_entry[2].entry[9]$_DFF_P_/D;
          185 of 25409 endpoints miss, by 0.9776 ns in all
     fail hold/shift/FF: -0.010382 ns (at least 0), scan_in[4] to u_xbar1.cap_data[7]$_DFFE_PP_/SI;
          246 of 25418 endpoints miss, by 1.262 ns in all
   SIGNOFF FAIL udine_ulgb (not signed off): 26 passed; failed: slack, electrical

Setup passed at every corner (+7.2 ps at SS), and the clock figures were 274.6 ps of latency, 43.5 ps of skew,
20.1 ps of port skew and 31.4 ps of clock slew at TT. The hold misses are the ports' again. Sign-off takes the
port delays from the register nearest its own mean arrival, at SS ``u_fifo_pusch1.g_entry[3].entry[115]`` and at
FF ``u_drain.ifft_tdata[250]``, while the flow's timing had chosen other registers, so the same path read +2.3 ps
in the flow and -12.7 ps in sign-off.

Run 10 repairs hold at the registers behind input ports with 15 ps more uncertainty (20 ps in all). That took
2,850 more hold buffers after the tree. Run 11 tried RVT buffers at the input ports, to serve the four FIFO
entries behind each port at once, but the repair still padded each entry, and the hold buffers came to 10.5% of
the cell area, over the 10% of the specification, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
     - Nets 80 to 100 ps
     - Cells
     - Cell area (um2)
     - Hold buffers (share of area)
   * - 9
     - -0.0
     - +2.3
     - 9
     - 22
     - 60,186
     - 9,062
     - 8,925 (7.7%)
   * - 10
     - +29.9
     - +5.6
     - 8
     - 14
     - 62,326
     - 9,263
     - 11,284 (9.98%)
   * - 11
     - +75.7
     - +5.9
     - 4
     - 11
     - 63,318
     - 9,363
     - 11,851 (10.5%)

On run 10's extraction, the registers' and SRAMs' clock arrival (late, derated) spans 269 to 319 ps at SS and
170 to 207 ps at FF, a spread of 49 ps and 36 ps.

Runs 10 and 12 in sign-off
--------------------------

The third full run, on run 10, passed 26 checks and every functional hold check, and left three shift ends:

.. code-block:: none

   FAIL  electrical   7 of 13 items passed, 294 s
     fail slew/func/SS: 7 pins over; worst load_slew129252/A 0.1153 ns (at most 0.1)
   FAIL  slack        40 of 42 items passed, 300 s
     fail hold/shift/FF: -0.002543 ns (at least 0), scan_in[1] to u_fifo_pusch1.g_entry[0].entry[81]$_DFF_P_/SI;
          3 of 25418 endpoints miss, by 0.006384 ns in all
   SIGNOFF FAIL udine_ulgb (not signed off): 26 passed; failed: slack, electrical

Setup was +39.9 ps at SS, +174.8 at TT and +247.0 at FF; hold in functional mode +17.1, +11.2 and +3.6 ps. The
clock figures were 274.7 ps of latency, 42.6 ps of skew, 19.7 ps of port skew and 31.8 ps of clock slew. The
shift paths are repaired before routing only, and routing moved these three. Run 12 repairs shift hold once
more on the routed wires, only where it misses, since padding every narrow shift end there took 516 buffers and
the hold buffers over 10% of the area; two buffers mended the three ends.

The fourth full run, on run 12, passed every slack check at every corner in both modes, and failed only the
same seven slew pins (worst ``load_slew129252/A``, 115.3 ps at SS). Those nets join cells 42 to 50 um apart,
between the pair channels at x = 182 to 186 um and x = 226 to 231 um of the southern row, but their wires are
126 to 161 um long: M2 and M4 are blocked over the banks and M6 is crowded there, so the router takes them
round. No buffer can stand on their way. Run 13 gives the nets that still break the limit after the repair
rounds double width and spacing and routes them again, in up to two rounds (8 nets, then 1). The flow's report
then shows no slew miss, with setup at +30.2 ps and hold at +5.6 ps unchanged. Run 14 is the same flow from the
committed scripts.

Run 14 in sign-off
------------------

The fifth full run, ``signoff run signoff/udine_ulgb.toml --out build/signoff_full --record``, passed:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        42 of 42 items passed, 278 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  ir           2 of 2 items passed, 894 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS udine_ulgb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, functional (ps)
     - +40.2
     - +175.0
     - +247.0
   * - hold slack, functional (ps)
     - +17.1
     - +11.2
     - +3.5
   * - setup slack, shift (ps)
     - +630.6
     - +721.0
     - +771.8
   * - hold slack, shift (ps)
     - +17.1
     - +11.2
     - +3.4

Sign-off gave 274.7 ps of clock latency, 42.6 ps of skew, 19.7 ps of port skew and 31.8 ps of clock slew at TT.
On the flow's own extraction the registers' and SRAMs' late arrival spans 269 to 319 ps at SS and 170 to 207 ps
at FF. The layout has 62,328 cells and 9,263 um2 of cell area at 53.2% utilization, 679 mm of wire and 645,690
vias, no router violation, 132.1 mW and 2.36% of static drop. The hold buffers number 11,286 (925 um2, 9.99% of the
cell area, just under the 10% of the specification), and SLVT cells are 1.5%. For the ECO, no SRAM input and no
register end has under 5 ps of hold in the flow's timing, 33 register ends have under 10 ps, and 17 data nets lie
between 80 and 100 ps of slew. Port hold reads 5 to 15 ps worse in sign-off than in the flow, so the ECO should
time the ports in sign-off's own runs.

Run 16, ``make signoff`` from the netlist up
--------------------------------------------

``make signoff`` rebuilt synthesis, the floorplan of the frozen outline (commit 7151d49), placement (47,934
cells) and every layout stage, then ran the full check. Global route had no overflow and +13.7 ps of setup, the
detailed route +39.4 ps, but the slew rounds after routing (13 nets, then 3, given double width) left one path
of the drain at -44.8 ps in the flow's timing: ``u_drain.head[5]`` to ``u_drain.ifft_tdata[157]``, whose nets the
rounds had lengthened. Sign-off agreed:

.. code-block:: none

   FAIL  slack        41 of 42 items passed, 339 s
     fail setup/func/SS: -0.030051 ns (at least 0), u_drain.head[5]$_SDFFE_PP0P_/QN to
          u_drain.ifft_tdata[157]$_DFFE_PP_/D; 1 of 25415 endpoints miss, by 0.03005 ns in all
   PASS  electrical   13 of 13 items passed, 333 s

The run ended ``SIGNOFF FAIL: 27 passed; failed: slack, record``, the record failing on the same setup figure
against run 14's. The next step is to repair setup once more after the slew rounds and route that change. A trial of it on this
layout reached +7.5 ps of setup and +6.2 ps of hold in the flow's timing, with one slew pin over the limit; it
was not signed off, so it is not part of the flow yet, and the miss stands in signoff/pending. Run 14,
on the outline before the freeze, remains the layout that passed.

The project's own checks (``make checks``) on the run 16 layout:

.. code-block:: none

   PASS utilization 53.32% (cells, taps and macros over the core) against 53% +/- 1, 62771 placed standard cells, routed
   PASS SLVT 700 of 62771 placed standard cells = 1.12% against 25% at most (area 0.8%), routed
   FAIL hold buffers 12744, 1066.8 of 9341.7 um2 standard-cell area = 11.42% against 10% at most, routed
   PASS clock tree at SS/TT/FF: clk insertion 306.3 ps, skew 52.1 ps (SS), ring_clk insertion 122.3 ps, skew 3.5 ps (FF)
   PASS expected ECO changes 3 (SRAM-input hold 0, register hold 0, slew 3; at least one each) against 2512
   PASS scan shift 9 of 9 chains (1417/1418/1418/1418/1418/1418/1418/1418/179 flops) shifted 200 bits unchanged

Run 16 took 1,458 more hold buffers than run 14 from the same scripts, which puts the share over the 10% of the
specification; the miss stands in signoff/pending beside the setup miss. ``make signoff`` now runs these checks
after the sign-off command.
