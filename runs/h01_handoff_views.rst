h01 Hand-off views on the run 16 layout
=======================================

``make views`` writes the views that chip integration takes from each revision into ``views/`` beside the
revision's final layout, and reads each one back with the program that would use it. We tried it on a copy of the
run 16 layout (commit 03db386) and of the SPEF files that its full sign-off run extracted, with the view scripts
at commit 2c71ac0:

.. code-block:: sh

   make views RESULTS_DIR=build/views_dev/base VIEWS_SIGNOFF_base=build/views_dev/base/signoff \
     VIEWS_RESULTS_eco=build/views_dev/eco VIEWS_SIGNOFF_eco=build/views_dev/eco/signoff THREADS=3

No ECO layout existed yet, so the ECO pass ran on the same run 16 files with the ECO's constraints. It shows that
the same rules serve the second revision and flatten its constraint files, which source the base's. Its figures
say nothing about the ECO itself. The run took 10 min 12 s for both passes, about five minutes each, most of it in
the four timing read-backs.

Read-back
---------

Each read-back ended with a pass on both passes. The LEF holds 1,130 signal pins (408 west, 439 north, 260 east,
23 south, with ``clk`` at the southwest corner), 15 VDD and 15 VSS shapes on the M9 straps, and obstructions over
the die on M1 to M7 and over the 18 M8 straps. The GDS has the one top cell ``udine_ulgb`` with the die's outline,
317.52 x 200.88 um. The models have a pin for every port bit of the netlist. Their figures below come from the
model placed in a small top with an ideal clock and no outside delays.

.. list-table::
   :header-rows: 1

   * - Model
     - Clock to output
     - Input setup
     - Input hold
   * - SS
     - 115.4 to 445.6 ps
     - 378.1 ps
     - -90.8 ps
   * - FF
     - 60.1 to 253.4 ps
     - 226.1 ps
     - -55.4 ps

The timer read the netlist with each corner's SPEF and the flattened constraints. Worst slack:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Hold, base
     - Hold, ECO constraints
   * - func SS
     - -30.1 ps (one endpoint)
     - +22.2 ps
     - +17.2 ps
   * - func TT
     - +166.1 ps
     - +10.9 ps
     - +5.9 ps
   * - func FF
     - +242.3 ps
     - +5.2 ps
     - +0.2 ps
   * - shift FF
     - +721.3 ps
     - +5.2 ps
     - +0.2 ps

The setup miss at SS and the hold figure at FF are those of the run 16 sign-off report (-30.05 ps and +5.2 ps).
The SRAM views are typical only, so the models' arcs and every slack of a path through an SRAM are estimates.
Twenty-two drivers have no parasitics because they drive nothing (descriptor RAM data bits 63:54, which the design
ignores, and two adder carries). A driver with a load and no parasitics fails the read-back.

Planted faults
--------------

``make views-faults`` (commit 30909fe) copies each view with one fault and runs its read-back, which must fail.
Every one failed, with these lines:

.. list-table::
   :header-rows: 1

   * - Fault
     - Read-back line
   * - ``ifft_tvalid`` moved to the west edge
     - pin ifft_tvalid is on edge W, the floorplan has E
   * - pin ``srs_tvalid`` deleted
     - port srs_tvalid has no pin
   * - M3 obstruction deleted
     - no obstruction on M3
   * - a VDD shape moved to M8
     - supply pin VDD has a shape on M8
   * - GDS read for another top cell
     - top cells ['udine_ulgb'], expected only udine_ulgb_other
   * - the SS model read as the FF one
     - output_latest 445.6 ps is not below 445.6 ps of model_SS.figures
   * - one output port's net cut from the SPEF
     - net of output112637/Y has 1 loads and no parasitics
   * - a constraint on a port the block lacks
     - Warning 366: port 'no_such_port' not found

Before the SPEF fault was planted, the read-back counted a net without parasitics as unconnected when its only
load was an output port, so such a net passed. It now counts ports as loads (commit a21be36).

Unchecked
---------

The read-backs show that the views can be read and agree with the netlist and the floorplan. They do not time the
block inside a chip, and the ECO pass has not run on an ECO layout. The models are written in the functional mode
with ``scan_en`` held low, so they have no scan arcs.

On run 21's layouts
-------------------

``make views THREADS=8`` ran in run 21's checkout after its ``make signoff`` (commit 9b18fcf, which adds only the
run's recorded figures to e85e4e1), on the base and the ECO revision that run 21 built, with the SPEF files of each
level's sign-off. All 16 read-backs passed, 8 for each revision, in 12 minutes. The LEF and GDS lines are the same
for both revisions:

.. code-block:: text

   LEF udine_ulgb: 317.52 x 200.88 um, signal pins by edge W 408 N 439 E 260 S 23, supply pins VDD 15 VSS 15, obstructions by layer M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 18
   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 190 cells, 47 layers

.. list-table::
   :header-rows: 1

   * - Revision and model
     - Clock to output
     - Input setup
     - Input hold
   * - base, SS
     - 125.6 to 332.7 ps
     - 429.1 ps
     - -98.6 ps
   * - base, FF
     - 70.4 to 187.5 ps
     - 263.7 ps
     - -64.1 ps
   * - ECO, SS
     - 125.6 to 338.6 ps
     - 405.2 ps
     - -87.1 ps
   * - ECO, FF
     - 70.4 to 192.9 ps
     - 258.6 ps
     - -54.8 ps

The timer's read-back of the netlist with each corner's SPEF and the flattened constraints gave:

.. code-block:: text

   base  timing func SS: setup 29.4 ps (0 endpoints below 0), hold 23.4 ps (0 below 0), 22 unconnected drivers without parasitics
   base  timing func FF: setup 216.3 ps (0 endpoints below 0), hold 8.0 ps (0 below 0)
   ECO   timing func SS: setup 52.9 ps (0 endpoints below 0), hold 18.4 ps (0 below 0), 22 unconnected drivers without parasitics
   ECO   timing func FF: setup 216.0 ps (0 endpoints below 0), hold 3.0 ps (0 below 0)
   ECO   timing shift FF: setup 785.8 ps (0 endpoints below 0), hold 5.0 ps (0 below 0)

The base's model figures equal those that the earlier pass built on run 18's layout, which is the same
layout. The ECO's models and SPEF are those of run 21's ECO revision, which is not signed off
(:doc:`e01_eco_revision`). Every figure through an SRAM rests on the typical-only views and is an estimate.

On run 22's layouts
-------------------

``make views THREADS=8`` ran in run 22's checkout after its ``make signoff``, at commit 70efcf9, which adds only the
run's recorded figures to db36deb, on the base and the ECO revision that run 22 built and signed off, with the SPEF
files of each level's sign-off. All 16 read-backs passed, 8 for each revision, in 6 minutes. The LEF and GDS lines
are those of run 21 for both revisions, and the base's figures equal run 21's, since the base layout is the same.
The ECO revision's:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 125.6 to 334.8 ps, input setup 456.1 ps, input hold -96.5 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 70.4 to 188.9 ps, input setup 288.1 ps, input hold -60.6 ps
   timing func SS: setup 5.1 ps (0 endpoints below 0), hold 18.4 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func TT: setup 132.0 ps (0 endpoints below 0), hold 7.8 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func FF: setup 201.6 ps (0 endpoints below 0), hold 3.0 ps (0 below 0), 22 unconnected drivers without parasitics
   timing shift FF: setup 785.8 ps (0 endpoints below 0), hold 5.1 ps (0 below 0), 22 unconnected drivers without parasitics

The ECO model's input setup at SS, 456.1 ps against the base's 429.1 ps, is ``ifft_tready``'s path through the
buffers that the ECO's slew repair added (:doc:`e01_eco_revision`, attempt 9). Each model was written in a session
that held only its corner's libraries; the FF model's clock to output is 55 to 146 ps below the SS model's. Every
figure through an SRAM rests on the typical-only views and is an estimate.

On run 23's layouts
-------------------

``make views THREADS=8`` ran again in run 23's checkout at 6aa29e1, on the layouts that release 1.1's release runs
judged (``l06_clean_rebuilds.rst``, run 23), beside the ECO level's release run. All 16 read-backs passed in 15
minutes. The ECO revision's lines equal those of run 22's layouts above, and the base's LEF, GDS, model and func
SS and FF lines equal the earlier ones. The base's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 125.6 to 332.7 ps, input setup 429.1 ps, input hold -98.6 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 70.4 to 187.5 ps, input setup 263.7 ps, input hold -64.1 ps
   timing func SS: setup 29.4 ps (0 endpoints below 0), hold 23.4 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func TT: setup 154.4 ps (0 endpoints below 0), hold 12.8 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func FF: setup 216.3 ps (0 endpoints below 0), hold 8.0 ps (0 below 0), 22 unconnected drivers without parasitics
   timing shift FF: setup 785.8 ps (0 endpoints below 0), hold 10.2 ps (0 below 0), 22 unconnected drivers without parasitics

On run 24's layouts (release 1.2)
---------------------------------

``make views THREADS=4`` ran in run 24's checkout at 97a60bd, on run 24's layouts and sign-off extraction, while
run 25 ran beside it. All 16 read-backs passed in 463 s. Both revisions' LEF and GDS lines equal release 1.1's
(1,130 signal pins, 408 west, 439 north, 260 east, 23 south; 15 VDD and 15 VSS straps; outline 317.52 x 200.88
um). The base's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 123.7 to 318.6 ps, input setup 371.7 ps, input hold -122.2 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 65.5 to 157.1 ps, input setup 205.2 ps, input hold -77.5 ps
   timing func SS: setup 50.5 ps (0 endpoints below 0), hold 21.8 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func TT: setup 153.0 ps (0 endpoints below 0), hold 13.1 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func FF: setup 211.1 ps (0 endpoints below 0), hold 7.9 ps (0 below 0), 22 unconnected drivers without parasitics
   timing shift FF: setup 757.0 ps (0 endpoints below 0), hold 9.6 ps (0 below 0), 22 unconnected drivers without parasitics

The ECO revision's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 123.7 to 318.6 ps, input setup 371.7 ps, input hold -96.2 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 65.5 to 157.1 ps, input setup 205.2 ps, input hold -64.4 ps
   timing func SS: setup 50.5 ps (0 endpoints below 0), hold 18.9 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func TT: setup 153.0 ps (0 endpoints below 0), hold 10.6 ps (0 below 0), 22 unconnected drivers without parasitics
   timing func FF: setup 211.1 ps (0 endpoints below 0), hold 6.0 ps (0 below 0), 22 unconnected drivers without parasitics
   timing shift FF: setup 757.0 ps (0 endpoints below 0), hold 6.3 ps (0 below 0), 22 unconnected drivers without parasitics

Each model was written in a session that held only its corner's libraries. Against release 1.1 the base model's
input setup at SS fell from 429.1 to 371.7 ps and its latest clock to output from 332.7 to 318.6 ps, and the ECO
model asks the same input setup as the base's, where release 1.1's asked 27 ps more. The minimum periods of the models (their own
``minimum_period`` values) are 882.5 ps on ``clk`` at SS and 573.4 ps at FF. The timing read-back's setup at FF
(211.1 ps) differs from sign-off's 208.0 ps, as in earlier runs; the read-back is a check that the views load and
time, and sign-off's figures are the block's. For the ring ports, the extremes of the models' tables over
transition and load are 500.1 ps of clock to output and 508.6 ps of input setup at SS, and 87.0 ps of earliest
clock to output and 26.2 ps of input hold at FF (base; ECO 498.2, 504.8, 87.0 and 25.4 ps). Every figure through an
SRAM rests on the typical-only views and is an estimate.

On run 26's layouts (release 1.3)
---------------------------------

``make views THREADS=8`` ran in run 26's checkout after run 26b, at 2ff861f, whose view scripts are those of
112624d. The base and the stepping are run 26's layouts and the fix revision is run 26b's, each with its own level's
sign-off extraction. The target failed after 69 s, at the base's first timing read-back. We then ran ``make -k
views-revision REVISION=...`` for the base, the stepping and the fix revision in turn (10 min 33 s), so that every
view was written and every read-back ran. Of the 24 read-backs, the 12 of the LEF, GDS and models passed. The 12
timing read-backs printed their figures and ``timing read-back: pass``, but each then failed the target's check
for warnings it does not know.

Each of those logs holds two warnings of the timer for every output pin that is on no net (``Warning 101: ...
object 'NULL' not found`` and ``Warning 361: ... net 'NULL' not found``), 1,858 pairs in the base and the stepping
and 1,790 in the fix revision. The read-back looks for the loads of every driver without parasitics, and for a pin
on no net it asks the timer for the pins of a null net. Release 1.3's spares leave 16 outputs open in each of the
116 clusters, 1,856 pins in all, and two adder carries of the descriptor engine are on no net either. The fix
revision wires 68 spares, hence 68 fewer. The counts of unconnected drivers, 1,996 against 22 in release 1.2 and
1,928 in the fix revision, are these pins with the 116 single-pin tie-high nets and the 22 loose drivers of before.
The read-back counts every one of them as unconnected and finds no driver with a load that lacks parasitics.
Commit 1fdd8ee skips the load count for a pin on no net in ``views/read_timing.tcl``. ``make views THREADS=4``
then ran again in the same checkout, pulled to 1fdd8ee, and passed: 24 of 24 read-backs, no timer warning beyond
the known ones, exit 0 in 10 min 42 s. The lines below are those of that run; the timing figures equal the failed
run's, so only the warnings had changed.

All three LEF views are the same file, and the fix revision's constraint views are the stepping's. The LEF and GDS
lines are the same for the three revisions. Against release 1.2 the GDS holds 210 cells instead of 190, with the
spares' cells among them.

.. code-block:: text

   LEF udine_ulgb: 317.52 x 200.88 um, signal pins by edge W 408 N 439 E 260 S 23, supply pins VDD 15 VSS 15, obstructions by layer M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 18
   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 210 cells, 47 layers

The base's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 133.0 to 328.6 ps, input setup 360.2 ps, input hold -100.0 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 79.7 to 166.3 ps, input setup 191.1 ps, input hold -69.6 ps
   timing func SS: setup 74.3 ps (0 endpoints below 0), hold 21.7 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing func TT: setup 172.5 ps (0 endpoints below 0), hold 11.9 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing func FF: setup 221.5 ps (0 endpoints below 0), hold 6.4 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing shift FF: setup 816.4 ps (0 endpoints below 0), hold 8.4 ps (0 below 0), 1996 unconnected drivers without parasitics

The stepping's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 133.0 to 329.1 ps, input setup 360.3 ps, input hold -99.9 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 79.7 to 166.5 ps, input setup 191.2 ps, input hold -69.6 ps
   timing func SS: setup 74.3 ps (0 endpoints below 0), hold 17.0 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing func TT: setup 172.5 ps (0 endpoints below 0), hold 10.5 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing func FF: setup 221.5 ps (0 endpoints below 0), hold 6.0 ps (0 below 0), 1996 unconnected drivers without parasitics
   timing shift FF: setup 816.4 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1996 unconnected drivers without parasitics

The fix revision's lines:

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 133.0 to 329.1 ps, input setup 360.7 ps, input hold -99.9 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 79.7 to 166.5 ps, input setup 191.4 ps, input hold -69.6 ps
   timing func SS: setup 74.4 ps (0 endpoints below 0), hold 17.0 ps (0 below 0), 1928 unconnected drivers without parasitics
   timing func TT: setup 172.4 ps (0 endpoints below 0), hold 10.5 ps (0 below 0), 1928 unconnected drivers without parasitics
   timing func FF: setup 221.5 ps (0 endpoints below 0), hold 6.0 ps (0 below 0), 1928 unconnected drivers without parasitics
   timing shift FF: setup 816.4 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1928 unconnected drivers without parasitics

The models of the three revisions agree to 0.5 ps in these figures and in their minimum periods on ``clk``
(850.2 to 850.3 ps at SS, 572.4 to 572.8 ps at FF). The ring ports' tables differ more, and the fix revision asks
the most setup of ``ring_in_data``. Its worst input, ``ring_in_data[42]``, ends on bit 0 of the ring node's
outgoing beat register, in front of which the fix puts the OR gate of the ``REVISION`` response (a spare OR3). The
extremes of the models' tables over transition and load:

.. list-table::
   :header-rows: 1

   * - Ring ports
     - Release 1.2, base
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS
     - 500.1 ps
     - 483.0 ps
     - 481.1 ps
     - 477.7 ps
   * - largest input setup, SS
     - 508.6 ps
     - 502.2 ps
     - 496.1 ps
     - 547.1 ps
   * - earliest clock to output, FF
     - 87.0 ps
     - 86.9 ps
     - 86.9 ps
     - 87.0 ps
   * - largest input hold, FF
     - 26.2 ps
     - 19.9 ps
     - 19.1 ps
     - 18.8 ps

Against release 1.2 the base model's input setup at SS fell from 371.7 to 360.2 ps and its earliest clock to output
at FF rose from 65.5 to 79.7 ps. The timing read-back's setup at FF (221.5 ps) differs from sign-off's 224.8 ps,
as in earlier runs, and sign-off's figures are the block's. Every figure through an SRAM rests on the typical-only
views and is an estimate. ``make views-faults`` was not run on release 1.3's views.

On run 28's layouts (release 1.4)
---------------------------------

``make views THREADS=4`` ran in run 28's checkout at 96d40fe after its ``make signoff``, on the three levels'
layouts and sign-off extractions. All 24 read-backs passed in 12 min 54 s, with no timer warning beyond the known
ones. The LEF is release 1.3's, line for line; the GDS holds 181 cells in the base, 182 in the stepping. The
base's lines (the stepping's models are the same to 0.1 ps, and its timing read-back gives hold 17.8, 11.2 and
6.0 ps at 10 ps of uncertainty):

.. code-block:: text

   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 126.1 to 325.3 ps, input setup 383.5 ps, input hold -108.9 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 79.5 to 160.0 ps, input setup 205.2 ps, input hold -76.3 ps
   timing func SS: setup 8.5 ps (0 endpoints below 0), hold 22.8 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func TT: setup 146.9 ps (0 endpoints below 0), hold 14.1 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func FF: setup 201.5 ps (0 endpoints below 0), hold 7.6 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing shift FF: setup 805.2 ps (0 endpoints below 0), hold 9.0 ps (0 below 0), 1994 unconnected drivers without parasitics

The fix revision's models differ from the base's by at most 0.2 ps in these figures. Against release 1.3 the base
model asks 23.3 ps more input setup at SS (383.5 against 360.2 ps), since the power recovery slowed paths with
slack to spare, the input paths among them, and the setup read-back follows sign-off's +8.5 ps. For the ring ports,
the extremes of the models' tables over transition and load, which ``make ring-extremes REVISION=...``
reads from the written Liberty files (``views/ring_extremes.py``, which fails on a model without ring tables):

.. list-table::
   :header-rows: 1

   * - Ring ports
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS
     - 467.0 ps
     - 465.1 ps
     - 465.3 ps
   * - largest input setup, SS (``ring_in_data[42]``)
     - 483.5 ps
     - 477.5 ps
     - 544.5 ps
   * - earliest clock to output, FF
     - 90.2 ps
     - 90.2 ps
     - 90.3 ps
   * - largest input hold, FF (``ring_in_data[1]``)
     - 22.7 ps
     - 21.9 ps
     - 22.1 ps

On run 31's layouts (release 1.5)
---------------------------------

``make views THREADS=8`` ran in run 31's checkout at ff5c54b after its ``make signoff``, on the three levels'
layouts and sign-off extractions. All 24 read-backs passed in 11 minutes with no timer warning beyond the known
ones, and the target ended with exit 0. The LEF line is release 1.4's, and the three LEF files are the same file
byte for byte. The fix revision's constraint views are the stepping's, and within each revision the SS, TT and FF
SPEF files are the same. The GDS holds 194 cells in each revision (release 1.4: 181 in the base, 182 in the
stepping). The base's lines:

.. code-block:: text

   LEF udine_ulgb: 317.52 x 200.88 um, signal pins by edge W 408 N 439 E 260 S 23, supply pins VDD 15 VSS 15, obstructions by layer M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 18
   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 194 cells, 47 layers
   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 140.2 to 402.3 ps, input setup 455.9 ps, input hold -102.3 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 78.8 to 204.3 ps, input setup 243.0 ps, input hold -69.6 ps
   timing func SS: setup 0.4 ps (0 endpoints below 0), hold 22.0 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func TT: setup 154.1 ps (0 endpoints below 0), hold 13.0 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func FF: setup 210.0 ps (0 endpoints below 0), hold 7.8 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 10.0 ps (0 below 0), 1994 unconnected drivers without parasitics

The stepping's and the fix revision's models give the base's figures to within 0.2 ps. Their timing read-backs,
at 10 ps of hold uncertainty:

.. code-block:: text

   stepping  timing func SS: setup 0.5 ps (0 endpoints below 0), hold 19.6 ps (0 below 0), 1994 unconnected drivers without parasitics
   stepping  timing func TT: setup 154.0 ps (0 endpoints below 0), hold 11.8 ps (0 below 0), 1994 unconnected drivers without parasitics
   stepping  timing func FF: setup 210.0 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1994 unconnected drivers without parasitics
   stepping  timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1994 unconnected drivers without parasitics
   fix       timing func SS: setup 1.6 ps (0 endpoints below 0), hold 19.6 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing func TT: setup 153.8 ps (0 endpoints below 0), hold 11.8 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing func FF: setup 209.7 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 6.2 ps (0 below 0), 1930 unconnected drivers without parasitics

The fix revision wires 64 spares, so it counts 64 unconnected drivers fewer than the base. The setup read-back at
SS no longer follows sign-off exactly. It reads 0.4 ps on the base and 1.6 ps on the fix revision, where sign-off
reads +1.5 and +0.4 ps. We did not look into the difference of about 1 ps. The read-back shows that the views load
and time, and sign-off's figures are the block's.

.. list-table:: Base views, release 1.4 (run 28) against release 1.5 (run 31)
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 31
   * - clock to output, SS model
     - 126.1 to 325.3 ps
     - 140.2 to 402.3 ps
   * - largest input setup, SS model
     - 383.5 ps
     - 455.9 ps
   * - clock to output, FF model
     - 79.5 to 160.0 ps
     - 78.8 to 204.3 ps
   * - largest input setup, FF model
     - 205.2 ps
     - 243.0 ps
   * - minimum period on ``clk``, SS and FF models
     - 937.9 ps, 597.4 ps
     - 938.9 ps, 590.2 ps
   * - timing read-back, hold at FF, func and shift
     - 7.6 ps, 9.0 ps
     - 7.8 ps, 10.0 ps

The stepping's and the fix revision's models have minimum periods on ``clk`` of 932.6 ps at SS, and 590.2 and
590.7 ps at FF. For the ring ports, ``views/ring_extremes.py``, the script of ``make ring-extremes``, read the
extremes of the models' tables over transition and load from the written Liberty files:

.. list-table::
   :header-rows: 1

   * - Ring ports
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS (``ring_out_valid``)
     - 535.6 ps
     - 533.8 ps
     - 534.5 ps
   * - largest input setup, SS (``ring_in_data[40]``)
     - 481.3 ps
     - 478.4 ps
     - 503.8 ps
   * - earliest clock to output, FF (``ring_out_data[14]``)
     - 86.4 ps
     - 86.4 ps
     - 86.5 ps
   * - largest input hold, FF
     - 16.8 ps (``ring_in_data[15]``)
     - 16.0 ps (``ring_in_data[15]``)
     - 15.9 ps (``ring_in_data[9]``)

Against release 1.4 the latest ring output at SS is 68.6 ps later (467.0 ps then). It is ``ring_out_valid``,
which release 1.5 ANDs with the ring's synchronized reset. The fix revision's largest ring input setup fell from
544.5 to 503.8 ps. Every figure through an SRAM rests on the typical-only views and is an estimate.

Not checked: ``make views-faults`` was not run on release 1.5's views. The read-back's model figures come from the
small top with an ideal clock, and which port sets each of them was not recorded. The path behind the fix
revision's ``ring_in_data[40]`` setup was not traced.

On run 35's layouts (release 1.6)
---------------------------------

``make views THREADS=8`` ran in run 35's checkout at 23e70db after its ``make signoff``, on the three levels'
layouts and sign-off extractions. All 24 read-backs passed in 11 minutes, and the target ended with exit 0. The LEF
line is release 1.5's. The GDS holds 186 cells in each revision (release 1.5: 194). The base's lines:

.. code-block:: text

   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 186 cells, 47 layers
   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 132.6 to 441.3 ps, input setup 418.2 ps, input hold -118.7 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 82.6 to 223.9 ps, input setup 217.8 ps, input hold -78.1 ps
   timing func SS: setup 24.4 ps (0 endpoints below 0), hold 20.2 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func TT: setup 154.7 ps (0 endpoints below 0), hold 12.2 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing func FF: setup 208.5 ps (0 endpoints below 0), hold 8.0 ps (0 below 0), 1994 unconnected drivers without parasitics
   timing shift FF: setup 840.4 ps (0 endpoints below 0), hold 10.3 ps (0 below 0), 1994 unconnected drivers without parasitics

The stepping's and the fix revision's timing read-backs give setup 24.4 ps at SS and hold 16.4, 10.4 and 6.1 ps
(stepping) and 6.0 ps at FF (fix revision), with 1,930 unconnected drivers in the fix. The setup read-back at SS
equals sign-off's +24.4 ps on this layout; at TT and FF it reads 3.6 ps more and 3.8 ps more than sign-off
(+151.1 and +204.7 ps), which we did not look into.

.. list-table:: Base views, release 1.5 (run 31) against release 1.6 (run 35)
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 35
   * - clock to output, SS model
     - 140.2 to 402.3 ps
     - 132.6 to 441.3 ps
   * - largest input setup, SS model
     - 455.9 ps
     - 418.2 ps
   * - clock to output, FF model
     - 78.8 to 204.3 ps
     - 82.6 to 223.9 ps
   * - largest input setup, FF model
     - 243.0 ps
     - 217.8 ps
   * - minimum period on ``clk``, SS and FF models
     - 938.9 ps, 590.2 ps
     - 914.6 ps, 582.4 ps
   * - ring ports, latest output and largest setup at SS (``make ring-extremes``)
     - 535.6 ps, 481.3 ps
     - 547.4 ps, 565.8 ps
   * - ring ports, earliest output and largest hold at FF
     - 86.4 ps, 16.8 ps
     - 93.7 ps, 28.7 ps

The fix revision's ring inputs need at most 589.1 ps of setup at SS (``ring_in_data[42]``). ``make views-faults``
was not run on these views.

On run 42's layouts (release 1.7)
---------------------------------

``make views-revision REVISION=NAME THREADS=4`` ran in run 42's checkout at 9d6a53e, each revision as soon as its sign-off had ended, on the
three levels' layouts and sign-off extractions. All 24 read-backs passed (eight ``.pass`` files in each revision's
``views_work``), and the views' files carry times from 22:07:02 to 23:54:34. The LEF line is release 1.6's. The GDS
holds 194 cells in each revision (release 1.6: 186). The base's lines:

.. code-block:: text

   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 194 cells, 47 layers
   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 151.7 to 418.5 ps, input setup 398.2 ps, input hold -117.6 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 93.1 to 247.4 ps, input setup 219.4 ps, input hold -62.3 ps
   timing func SS: setup 8.2 ps (0 endpoints below 0), hold 20.4 ps (0 below 0), 1995 unconnected drivers without parasitics
   timing func TT: setup 137.6 ps (0 endpoints below 0), hold 13.2 ps (0 below 0), 1995 unconnected drivers without parasitics
   timing func FF: setup 197.6 ps (0 endpoints below 0), hold 7.8 ps (0 below 0), 1995 unconnected drivers without parasitics
   timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 10.2 ps (0 below 0), 1995 unconnected drivers without parasitics

The stepping's and the fix revision's timing read-backs:

.. code-block:: text

   stepping  timing func SS: setup 7.5 ps (0 endpoints below 0), hold 15.4 ps (0 below 0), 1995 unconnected drivers without parasitics
   stepping  timing func TT: setup 137.6 ps (0 endpoints below 0), hold 11.7 ps (0 below 0), 1995 unconnected drivers without parasitics
   stepping  timing func FF: setup 197.6 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1995 unconnected drivers without parasitics
   stepping  timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 6.2 ps (0 below 0), 1995 unconnected drivers without parasitics
   fix       timing func SS: setup 7.5 ps (0 endpoints below 0), hold 15.4 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing func TT: setup 137.6 ps (0 endpoints below 0), hold 11.7 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing func FF: setup 197.4 ps (0 endpoints below 0), hold 6.1 ps (0 below 0), 1930 unconnected drivers without parasitics
   fix       timing shift FF: setup 836.5 ps (0 endpoints below 0), hold 6.2 ps (0 below 0), 1930 unconnected drivers without parasitics

Against sign-off, the setup read-back differs by 0.0, +0.2 and 0.0 ps at SS, TT and FF in the base, 0.0, +0.2 and
0.0 ps in the stepping and 0.0, 0.0 and +1.2 ps in the fix revision, and the hold read-back equals sign-off's. We
did not look into the differences. The read-back shows that the views load and time, and sign-off's figures are the
block's.

.. list-table:: Timing models of the three revisions, run 42
   :header-rows: 1

   * - Figure
     - Base
     - Stepping
     - Fix revision
   * - clock to output, SS model
     - 151.7 to 418.5 ps
     - 151.7 to 418.6 ps
     - 151.7 to 418.7 ps
   * - largest input setup, SS model
     - 398.2 ps
     - 398.0 ps
     - 398.0 ps
   * - largest input hold, SS model
     - -117.6 ps
     - -111.2 ps
     - -111.2 ps
   * - clock to output, FF model
     - 93.1 to 247.4 ps
     - 93.1 to 247.4 ps
     - 93.1 to 247.5 ps
   * - largest input setup, FF model
     - 219.4 ps
     - 219.3 ps
     - 219.3 ps
   * - largest input hold, FF model
     - -62.3 ps
     - -56.7 ps
     - -56.7 ps
   * - minimum period on ``clk``, SS and FF models
     - 933.1 ps, 559.8 ps
     - 933.8 ps, 559.8 ps
     - 933.8 ps, 559.8 ps


.. list-table:: Base views, release 1.6 (run 35) against release 1.7 (run 42)
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 42
   * - clock to output, SS model
     - 132.6 to 441.3 ps
     - 151.7 to 418.5 ps
   * - largest input setup, SS model
     - 418.2 ps
     - 398.2 ps
   * - clock to output, FF model
     - 82.6 to 223.9 ps
     - 93.1 to 247.4 ps
   * - largest input setup, FF model
     - 217.8 ps
     - 219.4 ps
   * - minimum period on ``clk``, SS and FF models
     - 914.6 ps, 582.4 ps
     - 933.1 ps, 559.8 ps
   * - ring ports, latest output and largest setup at SS (``make ring-extremes``)
     - 547.4 ps, 565.8 ps
     - 576.2 ps, 439.6 ps
   * - ring ports, earliest output and largest hold at FF
     - 93.7 ps, 28.7 ps
     - 93.9 ps, 28.4 ps
   * - timing read-back, hold at FF, func and shift
     - 8.0 ps, 10.3 ps
     - 7.8 ps, 10.2 ps

For the ring ports, ``views/ring_extremes.py``, the script of ``make ring-extremes``, read the extremes of the models'
tables over transition and load from the written Liberty files of the three revisions:

.. list-table::
   :header-rows: 1

   * - Ring ports
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS
     - 576.2 ps (``ring_out_valid``)
     - 574.3 ps (``ring_out_valid``)
     - 576.7 ps (``ring_out_valid``)
   * - largest input setup, SS
     - 439.6 ps (``ring_in_data[40]``)
     - 436.7 ps (``ring_in_data[40]``)
     - 502.8 ps (``ring_in_data[33]``)
   * - earliest clock to output, FF
     - 93.9 ps (``ring_out_data[17]``)
     - 93.9 ps (``ring_out_data[17]``)
     - 93.9 ps (``ring_out_data[17]``)
   * - largest input hold, FF
     - 28.4 ps (``ring_in_data[0]``)
     - 27.6 ps (``ring_in_data[0]``)
     - 26.7 ps (``ring_in_data[2]``)


Not checked: ``make views-faults`` was not run on release 1.7's views. The read-back's model figures come from the small top with an ideal clock, and which port sets each of them was not recorded. The paths behind the ring figures were not traced.

On run 46's layouts (release 1.8)
---------------------------------

``make views-revision REVISION=NAME THREADS=4`` ran in run 46's checkout at e89592f, each revision once its sign-off
had ended, on the three levels' layouts and sign-off extractions. All 24 read-backs passed (eight ``.pass`` files
in each revision's ``views_work``). The LEF line is release 1.7's. The GDS holds 211 cells in each revision
(release 1.7: 194). The base's lines:

.. code-block:: text

   GDS udine_ulgb: top cells ['udine_ulgb'], outline 317.52 x 200.88 um, 211 cells, 47 layers
   model udine_ulgb_SS: cell udine_ulgb, 1130 port bits, clock to output 149.2 to 330.9 ps, input setup 398.7 ps, input hold -126.5 ps
   model udine_ulgb_FF: cell udine_ulgb, 1130 port bits, clock to output 87.2 to 202.7 ps, input setup 226.7 ps, input hold -67.3 ps
   timing func SS: setup 61.3 ps (0 endpoints below 0), hold 22.1 ps (0 below 0), 1997 unconnected drivers without parasitics
   timing func TT: setup 157.4 ps (0 endpoints below 0), hold 12.9 ps (0 below 0), 1997 unconnected drivers without parasitics
   timing func FF: setup 211.8 ps (0 endpoints below 0), hold 7.7 ps (0 below 0), 1997 unconnected drivers without parasitics
   timing shift FF: setup 834.2 ps (0 endpoints below 0), hold 10.3 ps (0 below 0), 1997 unconnected drivers without parasitics

The stepping's and the fix revision's timing read-backs:

.. code-block:: text

   stepping  timing func SS: setup 61.3 ps (0 endpoints below 0), hold 19.0 ps (0 below 0), 1997 unconnected drivers without parasitics
   stepping  timing func TT: setup 157.4 ps (0 endpoints below 0), hold 11.1 ps (0 below 0), 1997 unconnected drivers without parasitics
   stepping  timing func FF: setup 211.8 ps (0 endpoints below 0), hold 5.9 ps (0 below 0), 1997 unconnected drivers without parasitics
   stepping  timing shift FF: setup 834.2 ps (0 endpoints below 0), hold 6.2 ps (0 below 0), 1997 unconnected drivers without parasitics
   fix       timing func SS: setup 57.6 ps (0 endpoints below 0), hold 19.0 ps (0 below 0), 1932 unconnected drivers without parasitics
   fix       timing func TT: setup 157.1 ps (0 endpoints below 0), hold 11.1 ps (0 below 0), 1932 unconnected drivers without parasitics
   fix       timing func FF: setup 211.6 ps (0 endpoints below 0), hold 5.9 ps (0 below 0), 1932 unconnected drivers without parasitics
   fix       timing shift FF: setup 834.2 ps (0 endpoints below 0), hold 6.2 ps (0 below 0), 1932 unconnected drivers without parasitics

Against sign-off (+58.7, +157.0 and +211.7 ps in the base, +58.5, +157.1 and +211.7 ps in the stepping, +57.5,
+158.2 and +211.5 ps in the fix), the setup read-back differs by +2.6, +0.4 and +0.1 ps at SS, TT and FF in the
base, +2.8, +0.3 and +0.1 ps in the stepping and +0.1, -1.1 and +0.1 ps in the fix revision, and the functional
hold read-back equals sign-off's. Sign-off's worst setup path at SS starts at the input ``desc_tvalid``, and the
read-back's constraints leave out ``set_driving_cell``; whether that accounts for the 2.6 and 2.8 ps was not
traced. The read-back shows that the views load and time, and sign-off's figures are the block's.

.. list-table:: Timing models of the three revisions, run 46
   :header-rows: 1

   * - Figure
     - Base
     - Stepping
     - Fix revision
   * - clock to output, SS model
     - 149.2 to 330.9 ps
     - 149.2 to 330.8 ps
     - 149.2 to 330.9 ps
   * - largest input setup, SS model
     - 398.7 ps
     - 398.7 ps
     - 398.7 ps
   * - largest input hold, SS model
     - -126.5 ps
     - -118.3 ps
     - -118.3 ps
   * - clock to output, FF model
     - 87.2 to 202.7 ps
     - 87.2 to 202.7 ps
     - 87.2 to 202.7 ps
   * - largest input setup, FF model
     - 226.7 ps
     - 226.5 ps
     - 226.5 ps
   * - largest input hold, FF model
     - -67.3 ps
     - -63.5 ps
     - -63.5 ps
   * - minimum period on ``clk``, SS and FF models
     - 864.9 ps, 547.7 ps
     - 865.0 ps, 547.7 ps
     - 865.3 ps, 547.9 ps

.. list-table:: Ring ports (``make ring-extremes``), run 46
   :header-rows: 1

   * - Ring ports
     - Base
     - Stepping
     - Fix revision
   * - latest clock to output, SS
     - 578.6 ps (``ring_out_valid``)
     - 576.8 ps (``ring_out_valid``)
     - 579.3 ps (``ring_out_valid``)
   * - largest input setup, SS
     - 447.1 ps (``ring_in_data[40]``)
     - 444.2 ps (``ring_in_data[40]``)
     - 495.4 ps (``ring_in_data[33]``)
   * - earliest clock to output, FF
     - 94.0 ps (``ring_out_data[17]``)
     - 94.0 ps (``ring_out_data[17]``)
     - 94.2 ps (``ring_out_data[17]``)
   * - largest input hold, FF
     - 28.9 ps (``ring_in_data[2]``)
     - 28.1 ps (``ring_in_data[2]``)
     - 28.1 ps (``ring_in_data[2]``)

Against release 1.7 (run 42) the base's SS model's latest output is 87.6 ps earlier (418.5 ps) and its minimum
period on ``clk`` 68.2 ps shorter (933.1 ps); the paths behind both were not traced. ``make views-faults`` was not
run on these views.
