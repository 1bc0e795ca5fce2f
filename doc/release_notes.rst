Release notes
=============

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
