Release notes
=============

Udine-ULGB 1.8
--------------

Release 1.8 is the design of commit e89592f, built and judged by run 46, one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout (``runs/l12_clock_paths.rst``). It changes the clock tree
of all three revisions and keeps release 1.7's RTL (commit 7891233), constraints, pins, outline and grid. The SDC
caps clock paths at 60 ps, a limit that sign-off's ``electrical`` check does not apply. On release 1.7's layout,
extracted as sign-off extracts it, 14 register clock pins on five gated leaf nets of the crossbar read 60.0 to
62.1 ps at SS, in both modes and all three revisions; the project's clock-net check had passed them at 58.7 ps,
since it gave the vias no resistance. Every target of the specification is met in all three revisions, every clock
pin within 55.8 ps among them. The two goals of release 1.4 stay missed and stand in ``signoff/pending``, so each
level ends ``SIGNOFF OPEN`` and the release bars are not met.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Run 46
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``
   * - stepping
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals``
   * - fix
     - ``udine_ulgb_fix``
     - ``SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals``

What changed against 1.7:

- The project's timing checks (clock nets, clock tree, ECO population) extract the routed wires with the cuts'
  resistances from the platform's ``setRC.tcl``, as sign-off's extraction does. On run 46's base the clock-net
  check then reads sign-off's own parasitics' figure at every clock pin at SS.
- The clock tree splits each leaf clock gate whose registers spread over more than 50 um: a copy on the same
  clock, enable and scan enable takes half of the registers. The 27 such gates are crossbar data lanes; no register
  gains a stage.
- Each tap's delay stages stand halfway between its branch buffer and the tap, and the rest of the leg runs on the
  trunk's rule and layers, so the west branch's net no longer runs out to three taps.
- The README lists, under Known issues, the sign-off items that leave the clock-path limit out, and what the
  project's check reads for them.

Against release 1.7 the worst clock pin fell from 62.1 to 55.7 ps at SS on sign-off's extraction (the trunk's east
branch; every register clock pin is within 47.2 ps). The clock insertion reads 341.3 ps and the skew 73.1 ps at
SS with the cuts' resistances. Setup at SS rose from +8.2 to +58.7 ps in the base and from +7.5 to +57.5 ps in the
fix; hold at FF reads +7.7 ps in the base and +5.9 ps in the stepping and the fix. The standard cells moved from
19.52 to 19.82 mW and from 9,150.2 to 9,253.5 um2. The fix revision's worst data pin reads 75.9 ps at SS (79.5 ps
in release 1.7), and its change, still 47 gates, reroutes 114 nets. Release 1.7's layout is rebuilt at commit
9d6a53e.

Udine-ULGB 1.7
--------------

Release 1.7 is the design of commit 9d6a53e, built and judged by run 42, one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout (``runs/l11_clock_transition.rst``). It mends one more
fault of the RTL in all three revisions: after several core resets in a row, a start of slot that a source still
held within the window could carry the same 4-bit number as a slot seven ahead of the first slot after the last
reset, and a later slot took the passed slot's words. It also brings every clock net within the specification's
60 ps, which no check had measured on the trunk. The three revisions were laid out again from the mended RTL of
commit 7891233. Every target of the specification is met in all three revisions, every clock net within 60 ps among them. The two goals of release 1.4 stay missed and stand in ``signoff/pending``, so each level ends ``SIGNOFF OPEN`` and the release bars are not met.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Run 42
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``
   * - stepping
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals``
   * - fix
     - ``udine_ulgb_fix``
     - ``SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals``

What changed against 1.6:

- The sources' window after a core reset counts from the first table after it: a start of slot ``n`` may be sent
  from the release when that table is for slot ``n - 6`` or later, and a source sends no word of slot ``n`` after
  a release whose first table is for slot ``n + 10`` or later. Every start at a stream's head during slot ``t``
  then lies between ``t - 9`` and ``t + 7``, after any number of core resets.
- Each stream FIFO counts the words that it took before the last first IFFT beat of a slot, and each stream's
  framing discards, at alignment, a start of slot that reads 7 later and came in before the first IFFT beat of
  the table's slot. Such a start is nine slots old.
- The bench gains ``+test=reset_repeat`` (three core resets with the SRS source holding a slot's words until the
  last release) at ``FIFO_DEPTH`` 4 and 12, on the edge of the beat and three edges before it, and the case
  ``ref_seven_later``. The ``reset_repeat`` runs fail on release 1.6's RTL. ``make bench-faults`` runs 26 runs,
  and sign-off's twelve runs take ``reset_repeat`` and ``ref_seven_later`` in place of ``core_reset`` and the
  second ``backpressure`` seed, which CI still runs (``runs/r11_repeated_resets.rst``).
- The clock hub stands halfway between the trunk's two branch buffers, the first channel's tap hangs on the hub's
  net, and each SRAM clock feed stands halfway from its tap to its SRAMs. A new project check,
  ``checks/clock_slew.py``, reads every pin of the ``clk`` and ``ring_clk`` trees at SS, TT and FF on all three
  revisions.
- The fix revision's change names the new synthesized netlist's nets, still 47 gates, and a port whose only clean
  copies lie behind hold buffers is read through a spare buffer.

Against release 1.6 the setup margin at SS fell from +24.4 to +8.2 ps in the base and to +7.5 ps in the stepping
and the fix; the worst path is now the drain's word register to a bank's data register. The clock insertion is
329.9 ps and the skew 72.3 ps at SS (335.5 and 60.5 ps), and the worst clock net 58.7 ps at SS, where the trunk's
east branch read 69.4 ps at TT before. The standard cells moved from 19.45 to 19.52 mW and from 9,004.4 to
9,150.2 um2, about 1,950 more slew and setup buffers on the new netlist. The fix revision's worst data pin reads
79.5 ps at SS, against the stepping's 80 ps limit. Release 1.6's fix change (the nets of run 35's netlist) runs at
commit 65a8596.

Udine-ULGB 1.6
--------------

Release 1.6 is the design of commit 23e70db, built and judged by run 35, one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout (``runs/l10_release_1_6.rst``). It mends one more fault of
the RTL in all three revisions: after a core reset, a start of slot that a source still held could lie so far
before the first slot after the reset that its 4-bit number read as a later or the current slot, and a passed
slot's words went into a later slot. The three revisions were laid out again from the mended RTL of commit
51a66d0. Every target of the specification is met in all three revisions. The two goals of release 1.4 stay
missed and stand in ``signoff/pending``, so each level ends ``SIGNOFF OPEN`` and the release bars are not met.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Run 35
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``
   * - stepping
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals``
   * - fix
     - ``udine_ulgb_fix``
     - ``SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals``

What changed against 1.5:

- The block takes one table ahead of the slot whose output has begun. After the last word of a table,
  ``desc_tready`` is low until the edge after the first IFFT beat of that table's slot, or until the table is
  discarded as a table error. A core reset therefore drops at most one table beyond the last slot sent, at every
  ``FIFO_DEPTH``, where it dropped the next table and up to ``FIFO_DEPTH`` one-word tables before.
- The sources' window is one slot tighter: every word of slot ``n`` before the first IFFT beat of slot ``n + 7`` or
  of a later slot. A start of slot ``n`` may be sent once the block can no longer run a slot before ``n - 7``,
  which after a core reset holds from the release when the first table after it is for slot ``n - 7`` or later.
  Both bounds now also count later slots, since a lost or dropped slot has no IFFT beat. The interface states the
  three cases in which realignment is not promised (two lost tables in a row, a table lost before a core reset in
  the same slot's output, a second core reset before the first slot's output).
- The bench gains four runs with a core reset and tables taken ahead (``make bench-faults``, 18 runs), which fail
  on release 1.5's RTL, and a check in every run of the bench that ``desc_tready`` falls and rises as the
  interface states (``runs/r10_reset_stale_starts.rst``).
- The fix revision's change names the new synthesized netlist's nets, with the same 47 gates. It touches 116 nets.
- The clock trunk is routed first, and the hub's and the east branch's nets each keep a gcell row free of the M6
  straps beside the channel's centre line. On the new netlist the east branch's input had reached 85 to 93 ps at
  SS, over the stepping's 80 ps.

Against release 1.5 the setup margin at SS rose from +1.5 to +24.4 ps in the base and the stepping, and from
+0.4 to +23.8 ps in the fix. The standard cells moved from 19.72 to 19.45 mW and from 9,031.4 to 9,004.4 um2.
Release 1.5's fix change (the nets of run 31's netlist) runs at commit e792f07.

Udine-ULGB 1.5
--------------

Release 1.5 is the design of commit ff5c54b, built and judged by run 31, one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout (``runs/l09_release_1_5.rst``). It mends three faults of
the RTL that the ports showed, in all three revisions, and lays the three revisions out again from the mended RTL
of commit b0c11a1. Every target of the specification is met in all three revisions. The two goals of release 1.4,
standard-cell power at most 18.0 mW and standard-cell area at most 8,900 um2, stay missed and stand in
``signoff/pending``, so each level ends ``SIGNOFF OPEN`` and the release bars are not met.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Run 31
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``
   * - stepping
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals``
   * - fix
     - ``udine_ulgb_fix``
     - ``SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals``

What changed against 1.4:

- A start of slot that a stream holds for a slot that the block has passed is discarded from the next slot start,
  on every stream, whether it owes words or not. Before, it waited for the stream's next allocation, up to 16
  slots later, where its 4-bit number could read as a later slot and stop the stream's group, or as the current
  slot and put a passed slot's words into the grid. The interface states the rule and the window of slots that a
  source must keep.
- Every input ``tready``, ``ifft_tvalid`` and ``ring_out_valid`` is low from the moment its domain's reset is
  asserted, and from power-up while the reset is held, instead of from the next clock edge.
- The configuration shadow has no reset, so a ring reset that reaches it and not ``cfg_req`` at the edge where the
  request rises no longer hands the core the ring's reset values. The status snapshot had none already.
- The interface gives twelve points more exactly: hopping on every channel, fields ignored on other channels, the
  edge at which a symbol turns full, the pause between symbols (at most four cycles), the status lag (at most ten
  ring cycles), the flags after a reset, queued commits, and how software lines up a change of ``K``, ``L`` or the
  PTRS ports with a slot.
- The bench gains fourteen runs on RTL (``make bench-faults``, ``make fix-bench-faults``), each failing on the RTL
  before the mends (``runs/r09_resync_and_reset_edges.rst``). The reference model follows the new framing rule.
- The fix revision's change names the new synthesized netlist's nets and has 47 gates, four fewer, since the
  shadow has no reset value to change. It touches 118 nets on the new stepping.
- The base's last slew rounds judge slew on sign-off's extraction, vias included, after run 30 found one pin at
  100.4 ps that the router's extraction put at 98.2 ps.
- The constraints give the status crossing's true reason: the ring captures the word two or more of its edges
  after the request arrives.

Against release 1.4 the base's setup margin at SS fell from +8.5 to +1.5 ps, and the fix's is +0.4 ps. Its standard
cells moved from 19.66 to 19.72 mW and from 9,054.7 to 9,031.4 um2. Release 1.4's fix change (51 gates) runs at
commit faba37d.

Udine-ULGB 1.4
--------------

Release 1.4 is the design of commit 96d40fe, built and judged by run 28, one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout, and repeated by run 29 from a clean checkout of b9b650c
with the record compared (``runs/l06_clean_rebuilds.rst``). The RTL stays frozen at 407345f, the bench is the
locked one, ``FIFO_DEPTH`` stays 4 and the synthesis settings are release 1.3's, so the synthesized netlist is
unchanged. The release changes the layout flow only, to take out repair cells that no limit asks for
(``runs/a01_repair_attribution.rst``, ``runs/a02_repair_recovery.rst``). Every target of the specification is met
in all three revisions. The two new goals, standard-cell power at most 18.0 mW and standard-cell area at most
8,900 um2, are missed in all three and stand in ``signoff/pending``, so each level ends ``SIGNOFF OPEN`` and the
release bars (``signoff run --release``) are not met.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Run 28
     - Run 29, record compared
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF OPEN udine_ulgb: 27 passed; open: goals``
     - ``SIGNOFF FAIL udine_ulgb: 28 passed; failed: goals`` under the release bars, the record compared (17 of 17)
   * - stepping
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals``
     - ``SIGNOFF FAIL udine_ulgb_eco: 29 passed; failed: goals`` under the release bars, the record compared (18 of 18)
   * - fix
     - ``udine_ulgb_fix``
     - ``SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals``
     - ``SIGNOFF FAIL udine_ulgb_fix: 29 passed; failed: goals`` under the release bars, the record compared (17 of 17)

What changed against 1.3:

- The placement's estimate prices long signal wires at the layers that they route on (0.0183 kOhm/um against
  the platform's 0.0323), so the setup repair before the tree starts from -213 ps instead of -308 ps, and its
  rebuffering cells fall from 8,842 to 2,705.
- A power recovery on the routed database downsizes cells on paths with slack to spare, down to the 20 ps route
  setup margin on the flow's extraction and under the stepping's 80 ps, with slew and hold mended after it. It
  leaves the clock tree, the gates and the hold buffers alone. The base's setup at SS is now +8.5 ps at sign-off
  (release 1.3: +74.4 ps).
- The ring's input nets behind their port buffers stay on M2 to M5, where the fix revision reads them.
- The base has 59,424 standard cells and 9,054.7 um2 (release 1.3: 62,941 and 9,191.3), and draws 19.66 mW on the
  workload (20.25 mW). The stepping changes 0.23% of the instances and no spare, and the fix revision touches 124
  nets.
- Clock insertion is 341.7 ps with 68.8 ps of skew by the project's check (release 1.3: 331.0 and 65.9 ps).
- The bench's ``dmrs_ptrs_one`` run has a third slot that catches the sign-off draw's mutant 0 (PUCCH's unset of
  PRB 188, ``runs/r08_survivor_0.rst``), and the fix's patched bench runs traffic on the reset value after a core
  reset alone and commits without a write after a ring reset alone (``runs/f01_fix_bench.rst``). ``make
  fix-gating`` runs the clock-gating checks and the SRAM edge count on the patched RTL, in CI.

What to know in 1.4
~~~~~~~~~~~~~~~~~~~

- ``cell_power_mw`` and ``cell_area_um2`` are missed in every revision after three attempts: repair recovery,
  placement and repair priced for power, and clock gates from synthesis on the enable registers
  (``runs/a02_repair_recovery.rst``). The rest is the switching of the crossbar, mapper and drain wires and the
  free-running clocks of about 2,700 enable registers.
- The base's setup slack at SS is +8.5 ps where release 1.3 had +74.4 ps, since the recovery gives the slack
  above its floor to power and area.
- ``signoff/pending`` also holds the fix level's early-only row of release 1.3.
- Every timing figure through an SRAM rests on the typical-only SRAM views with a 10% derate, and every power
  figure on the SRAMs' views and the specification's 3 mW a bank and 1 mW a table, so both are estimates.

Udine-ULGB 1.3
--------------

Release 1.3 is the design of commit cb5fff0, whose recorded figures come from run 26, one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout at 112624d (base and stepping), and run 26b, which rebuilt and signed
off the fix level in the same clone at 2ff861f with the record. Run 27, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at cb5fff0 and eight threads, judged all three levels with the release bars and the record compared, with the same DEF and netlist files as runs 26 and 26b but for the routes of a few of the fix's own nets (``runs/l06_clean_rebuilds.rst``). Commit d47f9fb, after it, reorders a case of the fix's patched bench; its bench, coverage, mutant and gate runs passed on the fix layout. The base's RTL is frozen at 407345f,
and the locked bench is release 1.2's. The fix revision's RTL, model and bench changes are the patches of
``eco/fix/``, which make applies to copies. All three revisions are signed off. The release delivers them as
routed databases, GDS and the hand-off views that ``make views`` writes and reads back
(``runs/h01_handoff_views.rst``, :doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Starts from
     - Runs 26 and 26b
     - Run 27, ``make signoff SIGNOFF_FLAGS=--release``
   * - base
     - ``udine_ulgb``
     - RTL of 407345f
     - ``SIGNOFF PASS udine_ulgb: 27 passed``
     - ``SIGNOFF PASS udine_ulgb: 29 passed``, the record compared (17 of 17)
   * - stepping
     - ``udine_ulgb_eco``
     - the base's routed database
     - ``SIGNOFF PASS udine_ulgb_eco: 28 passed``
     - ``SIGNOFF PASS udine_ulgb_eco: 30 passed``, the record compared (18 of 18)
   * - fix
     - ``udine_ulgb_fix``
     - the stepping's routed database
     - ``SIGNOFF PASS udine_ulgb_fix: 28 passed`` (26b)
     - ``SIGNOFF PASS udine_ulgb_fix: 30 passed``, the record compared (17 of 17)

What changed against 1.2:

- The base carries 116 clusters of 18 spare cells each (2,088 cells, 218.2 um2, +0.35 points of utilization),
  placed and fixed before global placement on a grid over the west region, the middle channel, the bank channels
  and the east strip, with a denser patch over the ring node and the descriptor engine's overlap logic. Every
  standard cell lies within 22.6 um of a cluster against a reach of 25.7 um at 80 ps, and the clusters within
  reach of the fix's logic hold at least three times its gates of each kind (``runs/l08_spare_cells.rst``).
- The spares moved the placement a little: the base's setup at SS is +74.4 ps (1.2: +50.4 ps), its hold at FF
  +6.4 ps (1.2: +7.9 ps), and ``clk`` insertion 331.0 ps with 65.9 ps of skew by the project's check (1.2: 344.5
  and 70.5 ps). Workload power is 81.3 mW and the standard cells' share 20.2 mW (1.2: 81.2 and 20.1 mW).
- The stepping leaves every spare untouched (the ECO report counts them), keeps every standing cell in place, and
  changes 0.49% of the instances.
- The fix revision (new) resets ``PRIORITY`` to 00000006, ranks PUSCH above PUCCH at equal levels and reads
  ``REVISION`` (0x09) as 00000001. It maps a hand-written change of 51 gates and 17 tap buffers onto spares of the
  stepping's routed database, routes only the 123 nets it touches on M2 to M5 with every other net near them held,
  and changes no cell and no wire on M6 to M9 (``runs/f02_fix_layout.rst``). Software tells it apart by
  ``REVISION``; the base and the stepping read 00000000 there and cannot be told apart over the ring.

What to know in 1.3
~~~~~~~~~~~~~~~~~~~

- The fix revision's figures cover its own ends and nets against the stepping: the worst setup among them is
  +268.3 ps at SS (``u_desc_engine.keep[2]``, stepping +396.8 ps) and the worst hold +25.2 ps at FF; the block's
  worst paths are the stepping's.
- The fix's mutant draw, from the patched RTL, scored 86.7% and 80% in run 26b. ``config_split``'s slots at
  equal levels were reordered after it (d47f9fb), which catches the two new survivors, and the draw then scores
  90% and 85% as the base's, with the base's six survivors. Survivor 0's answer, the map_groups case, does not
  kill the sign-off command's own mutant 0 (``runs/f01_fix_bench.rst``).
- ``signoff/pending`` holds one row, for the fix level's early sign-off alone: the scan outputs' false path matches
  nothing in the unscanned synthesis of the patched RTL. Whole runs judge it on the stitched layout.
- Every timing figure through an SRAM rests on the typical-only SRAM views with a 10% derate, and every power
  figure on the SRAMs' views and the specification's 3 mW a bank and 1 mW a table, so both are estimates.

Udine-ULGB 1.2
--------------

Release 1.2 is the design of commit 97a60bd, built and judged by run 24, one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout at eight threads. Commit 570e0e9 adds the run's recorded figures, and run 25 rebuilt that
commit from a clean checkout with ``make signoff`` at eight threads, with the same DEF and netlist files and every
figure equal to run 24's, the record compared. The release runs judged run 25's layouts at commit 7ab9428, whose
changes after 570e0e9 are run records, documents and the project's power and hold-class reports, with no change
to the RTL, constraints, flow or ECO script (``runs/l06_clean_rebuilds.rst``). Its RTL is
frozen at 407345f, which adds the clock gates of the specification's clock gating section to the RTL of release
1.1; the bench is release 1.1's. Both revisions are signed off. The release delivers them as routed databases, GDS
and the hand-off views that ``make views`` writes and reads back (``runs/h01_handoff_views.rst``,
:doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Verdicts of runs 24 and 25
     - Release run on run 25's layout at 7ab9428
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF PASS udine_ulgb: 28 passed`` (run 24, ``--record``), ``29 passed`` (run 25, record compared)
     - ``signoff run --release``: ``SIGNOFF PASS udine_ulgb: 29 passed``, the record compared (17 of 17)
   * - ECO
     - ``udine_ulgb_eco``
     - ``SIGNOFF PASS udine_ulgb_eco: 29 passed`` (run 24), ``30 passed`` (run 25)
     - ``signoff run --release``: ``SIGNOFF PASS udine_ulgb_eco: 30 passed``, the record compared (18 of 18)

The release lowers the workload power at TT from 132.0 mW to 81.2 mW, and the standard cells' share of it from
27.5 mW to 20.1 mW, against the goals of 100 mW and 22 mW that the limits of this release add
(``runs/p02_power_release_1_2.rst``). Every SRAM figure in them is an estimate on the kit's abstract views, which
charge the clock pin's full energy on every edge. A compiled memory with its enable low draws less, so on silicon
the saving of the SRAM gates would be smaller than these figures show. The SRAM clock pins now see 46,131 edges
on the workload instead of 277,902: every access, and the 14 edges of the core's reset, in which every gate is
open.

What changed against 1.1:

- 222 clock gates (release 1.1 had the 24 of the input FIFOs): one for each SRAM, an address gate, four data
  gates and four capture gates for each bank's registers, and 36 gates in the PRB map. Each takes ``scan_en`` as
  its test enable and is open while its domain is in reset, so function, latencies, ports and scan are as in 1.1.
- The clock tree places the gates where leaf buffers stood. Insertion at SS is 344.5 ps (1.1: 309.5 ps) and skew
  70.5 ps (1.1: 51.3 ps), by the project's check, against limits of 350 and 80 ps (``runs/l07_clock_gating.rst``).
- The base's setup at SS is +50.4 ps (1.1: +28.7 ps) and hold at FF +7.9 ps (1.1: +8.0 ps). The ECO revision's
  setup at SS is +50.5 ps (1.1: +5.4 ps) and its hold at FF +6.0 ps with 10 ps of uncertainty (1.1: +3.0 ps): the
  ECO now aims hold 6 ps over zero, and changed 0.30% of the instances (``runs/e01_eco_revision.rst``).
- Hold buffers are 6.01% of the base's cell area (1.1: 7.34%) and 6.07% of the ECO revision's.
- ``make eco`` takes about 3 minutes on the new base at eight threads: no length round is needed, each detailed
  route of a round takes about 2 s, and a layout that a round left unchanged is not extracted again.
- make no longer warns of overriding recipes: the ECO revision's final layout, GDS and pictures keep one recipe
  each.

What to know in 1.2
~~~~~~~~~~~~~~~~~~~

- Every timing figure through an SRAM rests on the typical-only SRAM views with a 10% derate, and every power
  figure on the SRAMs' views and the specification's 3 mW a bank and 1 mW a table, so both are estimates.
- Clock insertion at SS is 5.5 ps under its 350 ps limit by the project's check; the latest sink is an address
  register of ``u_xbar0``'s bank 0, behind its address gate. A chip that balances its tree to the block's mean arrival takes the figures of
  :doc:`integration`, which changed with this release.
- The grant path to the address gates closed with +116.5 ps at placement, 1 ps over the 47 ps margin that the
  specification sets for keeping the input register's gating at the clock tree stage's estimate, and with
  +96.6 ps on the routed layout (``runs/l07_clock_gating.rst``).
- The PUSCH mappers, the drain, the PUCCH and SRS mappers and the PUSCH FIFOs are not gated, and are now the
  largest register groups (4.6 of 6.8 mW of registers).
- The sign-off command draws its mutants from the RTL, so the gated RTL gave a new draw. It still counts six
  survivors, and passes its scores (90% over all modules, 85% of control logic); each survivor is answered by a
  directed case or a formal proof outside its twelve-run bench (``runs/r07_mutants_release_1_2.rst``).
- The three SPEF views are equal, because the kit has one set of extraction rules.

Udine-ULGB 1.1
--------------

Release 1.1 is the design of commit db36deb, built and judged by run 22, one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout at eight threads (``runs/l06_clean_rebuilds.rst``, ``runs/e01_eco_revision.rst``). Commit
70efcf9 adds the run's recorded figures, and run 23 rebuilt that commit from a clean checkout on another machine
with the same figures. The release runs judged run 23's layouts at commit 6aa29e1, whose changes after 70efcf9
are run records, documents and formal proofs, with no change to the RTL, constraints or flow. Both revisions are
signed off. The release delivers them as routed databases, GDS and the hand-off views that ``make views`` writes
and reads back (``runs/h01_handoff_views.rst``, :doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Verdicts of runs 22 and 23
     - Release run on run 23's layout at 6aa29e1
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF PASS udine_ulgb: 28 passed``
     - ``signoff run --release``: ``SIGNOFF PASS udine_ulgb: 29 passed``, the record compared (16 of 16)
   * - ECO
     - ``udine_ulgb_eco``
     - ``SIGNOFF PASS udine_ulgb_eco: 29 passed``
     - ``signoff run --release``: ``SIGNOFF PASS udine_ulgb_eco: 30 passed``, the record compared (17 of 17)

Run 22 rebuilt the base of release 1.0 byte for byte. The ECO revision is the base with the next
stepping's hold uncertainty of 10 ps and data transition limit of 80 ps, made by a script on the routed base
(``eco/``). In run 22 it changed 195 of the base's 60,120 instances (0.32%), kept the clock tree, logic, pins,
ports and outline, was proved equal to the base netlist, and met every limit: data transition at most 79.5 ps at
SS, setup +5.4 ps at SS, hold +3.0 ps at FF with 10 ps of uncertainty. Against release 1.0 only the ECO revision
changed: its rounds now read each layout as sign-off extracts it, which closed the transition miss that 1.0
delivered as pending, and ``signoff/pending`` is empty.

What to know in 1.1
~~~~~~~~~~~~~~~~~~~

- Every timing figure through an SRAM rests on the typical-only SRAM views with a 10% derate, and the SRAM
  power on the specification's 3 mW a bank and 1 mW a table, so both are estimates.
- The ECO revision's thinnest margin is setup at SS (+5.4 ps), on ``ifft_tready`` into the drain's output
  registers, through buffers that its slew repair added; its timing model asks 456.1 ps of input setup at SS,
  against the base model's 429.1 ps. The worst data transition is 0.5 ps under the limit.
- Mutants 97 and 98 of the sign-off draw are now proved to change no output, by formal proofs whose harnesses
  repeat the top level's wiring of the blocks they hold, and mutant 18 changes only ignored descriptor bits
  (``runs/r05_boundary_and_survivors.rst``). The sign-off tool's own count of survivors is unchanged.
- The three SPEF views are equal, because the kit has one set of extraction rules.


Udine-ULGB 1.0
--------------

Release 1.0 is the design of commit e85e4e1, built and judged by run 21, one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout at eight threads (``runs/l06_clean_rebuilds.rst``, ``runs/e01_eco_revision.rst``). Commit
9b18fcf adds the run's recorded figures. It delivers both revisions as routed databases, GDS and the
hand-off views that ``make views`` writes (:doc:`integration`).

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Verdict of run 21
     - Release run
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF PASS udine_ulgb: 28 passed``
     - ``signoff run --release`` on run 20's layout at 796b8bc, the same base layout as run 21's: ``SIGNOFF PASS
       udine_ulgb: 29 passed``, the record compared with the committed figures
   * - ECO
     - ``udine_ulgb_eco``
     - ``SIGNOFF OPEN udine_ulgb_eco``, open on the transition limit alone
     - ``signoff run --release`` on run 21's layout at 9b18fcf: ``SIGNOFF FAIL udine_ulgb_eco (not signed off): 29
       passed; failed: electrical``, the record compared (17 of 17); a release run counts the pending transition
       miss as a failure

The base is signed off at the specification's limits. The ECO revision is the base with the next stepping's
hold uncertainty of 10 ps and data transition limit of 80 ps, made by a script on the routed base (``eco/``).
In run 21 it changed 0.54% of the base's instances, kept the clock tree, met setup and hold at every corner and
mode, and was proved equal to the base netlist, but 9 pins stay over 80 ps at SS (worst 123.2 ps). That miss
stands in ``signoff/pending``, so the ECO revision is delivered from its best routed database that a clean
``make signoff`` has built, and is not signed off. A later commit (a01d6b7) gives the ECO script two more rounds,
which on the same base leave one net over 80 ps at SS (``runs/e01_eco_revision.rst``); it is not part of this
release.

What to know
------------

- Every timing figure through an SRAM rests on the typical-only SRAM views with a 10% derate, and the SRAM
  power on the specification's 3 mW a bank and 1 mW a table, so both are estimates.
- Mutants 97 and 98 of the sign-off draw are judged equivalent by reading, with their premises checked in every
  bench run (``runs/r05_boundary_and_survivors.rst``). Mutant 18 changes only ignored descriptor bits, and mutants 4
  and 96 are proved to change no output.
- The placed cell count is about 60,000 with ``FIFO_DEPTH`` at 4, against a plan of about 48,000 before the tree
  and hold repair (:doc:`specification`, cell budget).
- The three SPEF views are equal, because the kit has one set of extraction rules.
- The ECO revision's transition miss is open. Its views are built and read back by the same rules as the base's.
