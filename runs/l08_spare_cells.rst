l08 Spare cells in the base (release 1.3)
==========================================

Release 1.3 puts spare cells into the base, so that the fix revision can change function in the metal and via
layers of the stepping's routed database. The base gets a new stage, ``flow/spares.tcl`` (``2_4_spares.odb``),
between the scan swap and the first global placement. It plans the clusters from the floorplan's rows, taps and
macros (``flow/spare_plan.py``), places them FIXED on rows, ties every input to the cluster's tie-low cell and
sets every spare and both tie nets dont_touch. This record gives the grid, the reach that it was sized for, the
check that holds the layout to both (``checks/spare_map.py``), and the base and stepping closed again with the
spares in. All layout runs are ``make gds THREADS=8`` and ``make eco THREADS=8`` of the base and stepping;
figures are at SS in functional mode unless named otherwise.

Clusters
--------

Each cluster holds 18 LVT cells in two rows, 3.56 um wide, 1.88 um2 in all. The flop's clock, data, scan enable
and scan input are tied low like every other input, so it is on no clock net and no chain. Outputs are open. The
tie-high cell is there for a fix that needs an input held high.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx2``
     - 2 each
   * - ``nand2``, ``nor2``, ``and3``, ``or3``
     - ``NAND2x1``, ``NOR2x1``, ``AND3x1``, ``OR3x1``
     - 2 each
   * - ``aoi22``, ``oai22``, ``xor2``, ``flop``
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``SDFHx1``
     - 1 each
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each

Names follow ``spare_x<XXX>_y<YYY>_<kind>_<index>``, with the cluster's lower-left corner in whole micrometres
of the die, so that a script finds them by query: ``spare_x045_y120_nand2_1`` is the second NAND2 of the cluster
at (45, 120) um. The index stands after an underscore because several kinds end in a digit. The tie nets are
``spare_x<XXX>_y<YYY>_lo`` and ``_hi``.

Reach
-----

The reach is the wire length at which the weakest logic spare, driving one NAND2x1 input (0.96 fF) at the end of
a routed wire, gives the stepping's 80 ps of transition at that input at SS. The wire takes the platform's
signal values (32.3 ohm and 0.173 fF a micrometre) and the spare's input switches at 40 ps, half the limit. The
check reads the driver's transition from the slow LVT Liberty tables at the whole load, and adds the wire's own
degradation from its Elmore delay (ln 9 times R times half the wire's capacitance plus the pin's). All logic
spares are x1, so the two-stack complex gates are the weakest:

.. list-table:: Reach at SS, in um
   :header-rows: 1

   * - Spare
     - Check, 40 ps in
     - Timer, 40 ps in
     - Check, 80 ps in
   * - OAI22x1
     - **25.7**
     - 27.3
     - 20.4
   * - AOI22x1
     - 27.0
     - 26.5
     - 21.7
   * - NAND2x1
     - 28.1
     - 27.0
     - 23.0
   * - XOR2x1
     - 29.2
     - 29.8
     - 25.3
   * - NOR2x1
     - 30.9
     - 29.8
     - 25.4
   * - AND3x1, OR3x1
     - 31.2, 32.4
     - 29.2, 30.3
     - 30.8, 32.2
   * - INVx2, BUFx2
     - 63.4, 64.3
     - 56.7, 57.8
     - 54.9, 63.8

The timer column is the place-and-route program's timer on a line of ten RC sections per length, through the first
input's arc only. It puts the weakest spare 0.8 um further than the check does, so the check's 25.7 um is the reach
that the grid was sized for and that the spare map holds every cell to. It agrees with the review's estimate of
about 30 um for NAND2x1 to within a few micrometres. A fix net that reaches its spare already at 80 ps has only 20
to 23 um left, and where it must go further, an INVx2 or BUFx2 spare carries it over 50 um.

Grid
----

.. list-table:: Clusters of the base
   :header-rows: 1

   * - Part
     - Clusters
     - Placing
   * - west region
     - 40
     - 5 by 8 grid, 21.7 by 24.6 um (``SPARE_PITCH`` 27)
   * - middle channel
     - 8
     - one row, 23.9 um apart
   * - pair channels
     - 32
     - 4 along each of the 8 channels, at 1/8, 3/8, 5/8 and 7/8 of the bank height
   * - east strip
     - 8
     - 24.6 um apart
   * - patch over the fix's logic
     - 28
     - 7 by 4 grid over x 22 to 96 um, y 146 to 184 um (``SPARE_PATCH_PITCH`` 11)
   * - total
     - 116
     - 2,088 cells, 218.2 um2: 2.4% of the other standard cells, +0.35 points of utilization

A grid point that falls on a macro or its halo moves to the nearest free place within 15 um. The 27 um pitch comes
from the first placement with spares at 30 um, whose farthest cell stood 25.3 um from a cluster, too close to the
reach. The patch is set by the fix's gate count (``eco/fix/change_count.tsv``, 52 gates then): three times 13 inverters
in the overlap resolution need 20 clusters within reach of it, and three times 11 OR3 gates at the ring node's
registers 17. The first base with spares (run s1 below) had only 8 patch clusters over x 28 to 72 um, while its
placer put the overlap resolution at x 70 to 84 um and y 153 to 167 um, 22 um east of release 1.2's place, with 9
clusters in reach. The patch therefore covers the ground where release 1.2 and both trial placements put that
logic, and in run s3 the placer put it at x 41 to 68 um. The outline, die and core are unchanged.

The spare map
-------------

``make spare-map`` (``check-spare_map``, part of ``make checks`` on every layout, so also on the stepping in
``make signoff-eco``) reads the DEF and reports the clusters, their cells by kind and area, each cluster's nearest
ungated leaf clock net of its domain, the distance from every standard cell (spares, fill, taps and decap aside)
to the nearest cluster's outline, Manhattan, and the spares by kind within reach of the fix's logic against three
times the change count. The fix's logic is found in the netlist: for ``ring``, the working, committed and shadow
registers' bits 7 to 10 with two levels of the logic in front of their D pins, and for ``overlap``, the keep,
overlap and range-valid registers with the logic between them and ``u_cfg_link.cfg[10:5]``. On the base (run s3):

.. code-block:: text

   spare clusters 116, spare cells 2088, area 218.2 um2 = 2.43% of the other standard cells (8973.2 um2), 0.35 points of utilization
     weakest logic spare OAI22x1: reach 25.7 um
   distance from 60853 standard cells to the nearest cluster: maximum 22.6 um (rebuffer125936), 95th percentile 15.8 um, mean 8.0 um
   fix logic 'ring': 12 registers, 49 cells in all over (5, 163) to (38, 185) um; 19 clusters within reach
   fix logic 'overlap': 9 registers, 35 cells in all over (41, 162) to (68, 167) um; 31 clusters within reach
   leaf clock nets: 3 clusters on ring_clk, 113 clusters on clk; farthest sink of the named net 109.8 um (spare_x011_y014, clknet_leaf_38_clock_tap_4_out)
   PASS spare map: 116 clusters, 2088 cells, 218.2 um2; farthest cell 22.6 um, 95th percentile 15.8 um, reach 25.7 um; routed

The fix's count then grew to 54 gates (REVISION's decode in kinds that one cluster near the ring ports holds),
and the spare map still passes on run s3: the ring wants 27 OR3, 24 AND3 and 3 or 6 of five other kinds, against
38 or 19 within reach. The table gives the 52-gate count.

.. list-table:: Spares within reach of the fix's logic, run s3
   :header-rows: 1

   * - Area
     - Kind
     - Gates of the fix
     - Wanted (3 x)
     - Within reach
   * - ring
     - or3, and3, nor2
     - 11, 8, 2
     - 33, 24, 6
     - 38, 38, 38
   * - overlap
     - inv, and3, aoi22
     - 13, 6, 4
     - 39, 18, 12
     - 62, 62, 31
   * - overlap
     - nand2, nor2, xor2, or3
     - 3, 2, 2, 1
     - 9, 6, 6, 3
     - 62, 62, 31, 62

The named leaf net of a cluster is the nearest one, by its nearest sink, that drives registers of the cluster's
domain with no clock gate above it. The median cluster is 13.2 um from its net, and nine in ten are within
52 um. The far ones stand in the south-west corner, where placement left the rows nearly empty and the only
registers near are FIFO entries behind their gates, so a fix that needs a flop there takes one from a nearer
cluster. The check fails, each on its own line, on a missed distance or stock, a cluster that lacks a kind or
is not where its name says, a spare that is not FIXED, a spare input on anything but its cluster's tie-low
net, a spare output that drives a net, a tie net that leaves its cluster, and a DEF or count it cannot read
whole. ``make checks-faults`` plants five faults in copies of the layout (``tests/check_faults.py``); each
fails it:

.. code-block:: text

   spare_map_clusters: 39 of 116 clusters taken out; FAIL ... farthest cell 44.0 um, 95th percentile 25.0 um, reach 25.7 um
   spare_map_reach: reach given as 10 um; FAIL ... 20440 standard cells lie beyond the 10.0 um reach
   spare_map_tie: spare_x088_y169_nand2_0/A moved from spare_x088_y169_lo to _00001_; FAIL ... is on _00001_, not the tie net
   spare_map_count: NAND2 gates of the fix raised tenfold; FAIL ... 62 nand2 spares within reach, 3 x 40 wanted
   spare_map_cut: layout cut off halfway through its nets; FAIL spare map: ... has no END DESIGN line

Kept out of the other steps
---------------------------

The spares and their tie nets are dont_touch in the database from the spare stage on, and the stepping reads the
base's database, so the flags hold there too. The tree stage's repair reports the 116 tie-low nets as left alone
because they are dont_touch, and every spare is still FIXED and dont_touch in the final database (2,088 of 2,088,
and 232 tie nets). The scan swap runs before the spare stage, and the stitch leaves the spare flops out by name:
the chains are those of release 1.2 (1,417 and 1,418 flops on clk, 179 on ring_clk), and the scan shift check
passes through all nine. The tree builder does not see the spare flops, whose clock pins are on their tie net, and
the tree stage runs as before. The timer lists those pins as unclocked register pins. The flow's constraint check
counts them apart (``check_setup: 116 spare flop clock pins tied low, left out``), the clock tree check leaves them
out, and sign-off's ``constrained`` check, in ``--early`` on the placed layout, passes with them. Equivalence of
the placed netlist with the RTL passes, the spare cells dropped as driving nothing.

The stepping's hold repair, with clusters fixed in the pair channels, moved two capture registers of
``u_xbar1.g_bank[1]`` and two hold buffers of the base to make room for its buffers. ``eco_record`` now puts a
standing cell that a repair moved back in its place before legalization, which then places only new and resized
cells. The stepping's report counts the spares among its changes (``spares changed = 0``) and fails on any.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - s0
     - 83 clusters, 30 um pitch, 8-cluster patch; ``make place``
     - placed; the stage first failed on ``FIXED`` (the database calls it ``FIRM``), on tying pins of a
       dont_touch cell, which the database refuses (so dont_touch now comes last), and on a legality check of the
       unplaced netlist (left to ``3_place``'s check); the floorplan check failed on 83 spare flops on no chain;
       farthest cell 25.3 um
   * - s1
     - 96 clusters, 27 um pitch, same patch; ``make gds``
     - routed, 0 violations, setup +27.1 ps and hold +7.3 ps (flow), insertion 346.3 ps and skew 65.7 ps;
       spare map FAIL: overlap logic at x 70 to 84 um, 9 clusters within reach, 18 INV against 39, 28 OR3 at
       the ring against 33
   * - s2
     - s1 again, built when a settings edit had failed to apply
     - every figure as in s1, so the flow repeats itself
   * - s3
     - 116 clusters, 28 in the patch; ``make gds``, then rebuilt once with the same figures
     - routed, 0 violations; every check below passes

The picture of run s3 with the cells alone and each cluster framed in red (``make spare-image``) is
``runs/l08_spares.png``, and the usual picture of the routed base is ``runs/l08_routed.png``.

.. image:: l08_spares.png

Figures
-------

Release 1.2 is run 24 (sign-off) and run g15 (the project's checks); its tree-stage figures come from a rebuild of
commit 2f1d141 through ``make cts``, whose placement matched run g15's. The tree-stage figures of both are
``checks/clock_tree.py`` on a DEF written from ``4_cts.odb`` (``make check-clock_tree CHECKS_STAGE=4_cts``), on
placement's wire estimates. Sign-off is ``signoff run --only
slack,electrical,clocks,structure,power,ir`` on each level (``build/signoff_spares``, ``build/signoff_spares_eco``);
all six pass on both. Cell power is the power check's total less its SRAM part.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With spares (s3)
   * - setup, sign-off, base
     - +50.4 ps
     - +74.4 ps (``srs_tvalid`` to ``u_fifo_srs.in_ready``)
   * - hold, sign-off, base, FF
     - +7.9 ps
     - +6.4 ps
   * - setup and hold, flow after routing
     - +49.6 ps, +7.9 ps
     - +54.8 ps, +6.7 ps
   * - clock insertion and skew, tree stage, estimated wires
     - 370.3 ps, 81.4 ps
     - 357.0 ps, 75.8 ps
   * - clock insertion and skew, routed (``checks/clock_tree.py``)
     - 344.5 ps, 70.5 ps
     - 331.0 ps, 65.9 ps
   * - sign-off clock skew, clock slew at TT
     - n/a
     - 66.3 ps, 48.0 ps
   * - hold buffers
     - 8,481, 6.01%
     - 8,428, 5.85%
   * - SLVT
     - 3.60%
     - 2.58%
   * - utilization
     - 52.80%
     - 53.07%
   * - standard cells, area
     - 60,047, 9,021.2 um2
     - 62,941, 9,191.3 um2 (2,088 and 218.2 um2 spares)
   * - power, cells (TT workload)
     - 81.2 mW, 20.1 mW
     - 81.3 mW, 20.2 mW
   * - static drop VDD, VSS
     - 1.27%, 1.19%
     - 1.28%, 1.24%
   * - router violations
     - 0
     - 0
   * - stepping: changed instances
     - 179 (0.30%)
     - 309 (0.49%), none moved, spares changed 0
   * - stepping: setup, hold at 10 ps, sign-off
     - +50.5 ps, +6.0 ps
     - +74.3 ps, +6.0 ps
   * - stepping: power, drop
     - 81.2 mW
     - 81.4 mW, 1.28%

On the tree stage's estimated wires the insertion reads over 350 ps with and without the spares, and release
1.2 routed at 344.5 ps from 370.3 ps there. With the spares the tree stage reads 13 ps less insertion and 6 ps
less skew, and the routed tree keeps 19 ps of margin where release 1.2 kept 5.5 ps. At placement the worst setup
path had +72.9 ps against +62.3 ps. The stepping changed 130 more instances than in release 1.2, nearly all of
them hold buffers (242 against 114).

Sign-off's structure check finds nothing to list on either level (``0 unlisted constant outputs``, ``0
unlisted unread inputs``): the spares' outputs are on no net, so no ``[[allow]]`` entry was added to
``signoff/udine_ulgb.toml`` or ``signoff/udine_ulgb_eco.toml``. On the base, ``signoff run --only
constrained,placement,routing,drc,lvs`` (``build/signoff_spares_layout``) passes all five: ``constrained`` with the
116 tied clock pins in the netlist, ``routing`` with the single-pin tie-high nets, and ``drc`` on 135 of the
die's 672 windows that the deck draws. In CI's steps, ``make place``, ``make floorplan-check``, ``make
equivalence`` and ``make early`` pass on run s3.

Not run here
------------

The whole sign-off was not run, nor ``gatesim``, ``equiv``, ``rtl``, ``crossings``, ``frozen`` and ``goals`` on
either level, nor the layout checks on the stepping. The fill of 828 cycles rests on the bench of release 1.2's
RTL, which the spares do not change, and the cell power goal was read off the power check's figures. The DRC deck
judged a sample of windows, which may leave some clusters out. The SRAM parts of power and drop rest on
typical-only views and are estimates.
