Release notes
=============

Udine-ULGB 1.0
--------------

Release 1.0 is the design of commit 4c00c0f, built and judged by run 19, one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout at eight threads (``runs/l06_clean_rebuilds.rst``). The commits after it change documents,
records and the ECO script only, and the base's stages and settings are those of 4c00c0f. It delivers the base as a
routed database, a GDS and the hand-off views that ``make views`` writes (:doc:`integration`), and the ECO revision
as a built layout that is not yet signed off.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Verdict of run 19
     - Release run
   * - base
     - ``udine_ulgb``
     - ``SIGNOFF PASS udine_ulgb: 28 passed``
     - ``signoff run --release`` on run 19's layout at c2ed45f: ``SIGNOFF PASS udine_ulgb: 29 passed``, the record compared with run 19's
   * - ECO
     - ``udine_ulgb_eco``
     - failed ``electrical`` and ``frozen``, run cut short before its verdict
     - not run, since its misses are open

The base is signed off at the specification's limits. The ECO revision is the base with the next stepping's
hold uncertainty of 10 ps and data transition limit of 80 ps, made by a script on the routed base (``eco/``).
In run 19 it changed 3.99% of the base's instances, met setup and hold at every corner and mode, and was proved
equal to the base netlist, but 30 pins stayed over 80 ps and two clock leaf buffers moved
(``runs/e01_eco_revision.rst``). Those misses stand in ``signoff/pending``.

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
- The ECO revision's transition and frozen clock tree misses, and the ECO level's row in ``runs/signoff.csv``, are
  open. Its views are built by the same rules as the base's, but should not be used until it passes.
