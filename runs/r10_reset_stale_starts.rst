r10 Stale starts of slot after a core reset
===========================================

On e792f07's RTL a core reset drops every table that the block holds, the next table in the loader and up to
``FIFO_DEPTH`` one-word tables in the descriptor FIFO. The first slot after the reset can then come
``FIFO_DEPTH + 2`` slots after the slot of the reset, while a source may still hold words of a slot up to seven
before it. Nothing is discarded from the reset until that slot begins, and each stream head is then judged against
it alone with the 4-bit difference. A stale start of slot nine or more slots back reads as later or current, so a
passed slot's words are written into the next slot with the same number, and no error is counted.

Commit 51a66d0 holds ``desc_`` to one table ahead. After the last word of a table, ``desc_tready`` stays low until
that table's slot has begun and its first IFFT beat has been sent, or until the table is discarded, so a reset
drops at most one table past the last slot whose output began. The interface (83c5cac and fcf3315) tightens the
sources' window by one slot, every word of slot ``n`` before the first IFFT beat of slot ``n + 7``, and lets a
source send the starts that the first table after a core reset releases as soon as the reset ends. This record
gives the tests that we added and their results on both RTL versions.

Model and cases
---------------

The model gains ``window_deadline`` for the tightened bound and ``reset_restarts``, the tables at which the output
may restart after a reset in the slot of table ``L``: ``L + 1`` or ``L + 2``, and never more than two slots after
``L``. For a case with a core reset the generator now checks both restarts against the run without the reset, and
it refuses a case whose sources still hold words past their deadline when the reset comes. The post-reset clause
needs nothing new in the model, which already takes the words that a slot releases as there when that slot begins.
Restarted at the table that e792f07's RTL takes, the model gives the stale words too, and a self-test keeps that.
``tests/test_model.py`` passes 23 of 23, and the vectors of the existing cases did not change.

.. list-table::
   :header-rows: 1

   * - Case
     - Slots
     - What happens
   * - ``reset_lost_table``
     - 20 of 21 (slot 2 lost), slot numbers 0 to 15, then 0 to 4
     - PUSCH on PRBs 0 to 19 in slots 0 to 5 and 18 to 20, empty tables in slots 6 to 17, SRS on PRBs 100 to 107
       in symbols 12 and 13 of slots 2 and 18 (both numbered 2). Slot 2's header has a slot field one above its
       ``tuser[4:1]``. The SRS source holds slot 2's 48 words until a core reset in slot 5 has ended.
   * - ``reset_tables_ahead``
     - 22, slot numbers 0 to 15, then 0 to 5
     - PUSCH in slots 0 to 5 and 21, empty tables in slots 6 to 20, SRS in slots 5 and 21 (both numbered 5), none
       lost. The SRS source holds slot 5's words until a core reset in slot 5 has ended.

Both run PRIORITY 0x06 and PUSCH_CFG 0.

Testbench
---------

``+test=reset_tables +reset_slot=5`` resets the core for 20 cycles in the first table numbered 5, once its symbol
3 has gone out. The L1 controller keeps ``desc_tvalid`` high and offers each table as the block takes it, and the
SRS source holds its words from the start and offers them from the first cycle after the reset. Which tables the
reset drops is left to the block. The controller goes on with the table after the last one taken, and the bench
reads the first table after the reset from the ``desc_`` handshakes and checks every beat from its slot on against
the run without the reset, then the status registers. ``+tables_ahead=5`` holds the controller to five tables past
the last slot begun until the reset, so that e792f07's RTL at depth 12 takes the same tables as at depth 4.

Three changes reach the other runs too. After any core reset of a test the sources follow the post-reset clause,
with the window of the table after the last one taken. The check that no stream had passed the restart slot's
start before the reset now finds that start by table, since the first start with the slot's 4-bit number named
slot 3 instead of slot 19 in ``reset_tables_ahead``. After a reset, ``STAT_ERRORS`` expects only the lost tables
after the restart, because the counters restart with the core.

``make bench-faults`` (``tests/bench_faults.sh``) now runs 18 runs, the 14 of r09 and these four:

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
   * - ``+test=reset_tables +case=reset_lost_table +reset_slot=5``
     - 4
   * - ``+test=reset_tables +case=reset_lost_table +reset_slot=5 +tables_ahead=5``
     - 12
   * - ``+test=reset_tables +case=reset_tables_ahead +reset_slot=5``
     - 4 and 12

Results
-------

``bash tests/bench_faults.sh`` with ``RTL=`` pointing at a copy of e792f07's ``rtl/``, and ``make bench-faults``
on 51a66d0's. Times are wall clock per run, and the 18 runs took 54 s and 61 s with both builds.

.. list-table::
   :header-rows: 1

   * - Run
     - e792f07
     - 51a66d0
   * - ``reset_lost_table``, depth 4
     - FAIL, ``beat 205050 (slot 17 symbol 12 word 300, PRB 100): layer 0 RE 0 differs, got f96c9dca...
       expected 8a87d359...``, after a restart at slot number 11, 6 tables after the slot of the reset
     - pass, restart at slot number 7, 209,664 beats, 2.6 s
   * - ``reset_lost_table``, depth 12, five tables ahead
     - FAIL, the same beat and restart
     - pass, the same, 2.9 s
   * - ``reset_tables_ahead``, depth 4
     - pass, restart at slot number 11 (table 11), where the start numbered 5 reads older, 2.5 s
     - pass, restart at table 7, 232,596 beats, 3.1 s
   * - ``reset_tables_ahead``, depth 12
     - FAIL, ``beat 250914 (slot 21 symbol 12 word 300, PRB 100): ... got 3762bb74... expected e6ea3c71...``,
       after a restart at table 19, 14 tables after the slot of the reset
     - pass, the same, 3.4 s
   * - the 14 runs of r09
     - pass, 0.5 to 2.9 s
     - pass, 0.5 to 3.3 s

The wrong words are the first SRS words of slot 2 and of slot 5, which are the first lines of each case's
``srs.hex``. Beat positions count the tables taken, so slot 17 of ``reset_lost_table`` is slot number 2 after the
wrap. A copy of the bench that goes on past a wrong beat (not kept) showed on e792f07 that exactly the 48 SRS
beats of the later slot differ, with ``STAT_ERRORS`` 00000001 (no framing error, one late table at the end) and
``STAT_FLAGS`` 00000020 in both failing cases. On 51a66d0 the log reads, for ``reset_lost_table``::

   core reset for 20 cycles at beat 49140 (slot 4 symbol 4 word 0, PRB 0), with desc word 13 taken, its last word of table 5 (slot number 6)
   core reset: output restarts at table 6 (slot number 7), 2 after table 4, whose output began last

The bench and model patches of the fix revision no longer applied, the model patch's import list in
``tests/test_model.py`` first. Both were merged into the new files and written again, with only context and that
list changed. ``make fix-bench-faults`` then passed 18 of 18 on the patched 51a66d0, and ``make fix-function``
design 14 of 14 and bench 16 of 16. On the base, ``signoff run signoff/udine_ulgb.toml --only lock,design,bench``
passed design 14 of 14 and bench 16 of 16 (``bench_fill_cycles`` 828), and ``tests/internal_checks.sh`` passed
12 of 12 on both RTL versions. ``+test=core_reset`` and ``reset_tables_ahead`` at depth 4 also pass in the
four-state simulator on e792f07.

The ``desc_tready`` rule in every run
-------------------------------------

Sign-off's mutant draw on 51a66d0's RTL left two survivors in the new logic: mutant 20 inverts bit 1 of the
symbol in ``sym_cmd.symbol == 4'd0`` (the input would open after the first beat of symbol 2), and mutant 101 holds
the beat term of ``slot_begun`` at 1 (it would open when symbol 0 starts to drain, before its first beat is sent).
Commit 23e70db adds ``tb/ulgb_tb_desc_window.sv`` to the bench, so it runs in all twelve runs of sign-off's bench and
in ``make bench-faults``. For every table that the bench sends well formed, ``desc_tready`` must be low from the
edge after the one that takes the table's last word to the edge after the first IFFT beat of its slot, and high at
the edge after that. Tables are counted from the last core reset, and a reset drops the open window. Malformed
tables open none, and the rise after a table error is not checked, since the interface gives it no bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the twelve runs of ``design.json`` at ``FIFO_DEPTH`` 4, 8 and 12
     - 36 of 36 pass
   * - the same twelve runs with mutant 20 planted in a copy of the RTL, depth 4
     - 12 of 12 fail, for example ``desc_tready read 0 at edge 1627, but the slot of table 0 (slot number 0) sent
       its first IFFT beat at edge 1625, so desc_tready must rise at edge 1626``
   * - with mutant 101 planted
     - 12 of 12 fail, ``desc_tready read 1 at edge 1623, but the last word of table 0 (slot number 0) was taken at
       edge 776 and its slot has sent no IFFT beat yet``
   * - with the rise moved one edge early, or one edge late
     - 12 of 12 fail each
   * - ``make bench-faults`` with the reset runs above
     - 18 of 18 pass

``signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`` gave 90.0% (27 of 30) and 75.0%
(15 of 20) of the control mutants on 51a66d0's bench and 93.3% (28 of 30) and 80.0% (16 of 20) with the check,
with survivors 20 and 101 killed and no other verdict changed.

What is not covered
-------------------

- The check reads ``desc_tready`` at the edge after the rise only, not until the next table, and after a core
  reset it does not ask for ``desc_tready`` before the first table. No run takes a table's header before a reset
  and its last word after it, so that branch of the check never ran.
- ``reset_tables_ahead`` at depth 4 passes on e792f07, which holds five tables past the slot of the reset.
- Every reset run restarts two tables after the slot of the reset. A restart one table after it, a reset before
  the first IFFT beat of its slot, is checked in the model only.
- The three cases that the interface leaves out (two lost tables in a row, a lost table and then a reset before
  the next first beat, a second reset before the first beat after the previous one) are not tried, and the
  generator refuses them.
- The stale start comes on ``srs_`` alone. The ``pusch0_`` words left after the reset are not starts of slot.
- The reset came after a table's last word in all four runs. A reset inside a table on ``desc_`` is not tried.
- The bench finds each stream's start of slot by table on the assumption that its first start lies within 16
  slots of the first table and that no unexpected start comes before it. No run with a core reset breaks that.
- The new runs are not in ``design.json``, so sign-off runs none of them on netlists, and coverage and mutants do
  not count them.
