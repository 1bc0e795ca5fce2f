Release notes
=============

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
