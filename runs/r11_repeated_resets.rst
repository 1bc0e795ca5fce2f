r11 Stale start of slot after repeated core resets
==================================================

A core reset drops the tables that the block holds, and the first table after it may be for a later slot than the
one the sources were last held to. On 65a8596's RTL the window let a source send the words of slot ``n`` after a
release whose first table was for slot ``n + 9``, and the block judged each start of slot at alignment by its
4-bit difference alone. A start of slot nine slots back then reads 7 later, is left at the head of its stream as
a later slot, and is taken as current seven slots on. The case below, three resets in a row with the SRS source
holding slot 3's words, shows it: slot 19 writes slot 3's SRS words at PRB 100 of its symbol 13, with no framing
error, and its own words are discarded.

The interface (546867e) restates the window. A start of slot ``n`` may be sent from a release whose first table is
for slot ``n - 6`` or later (it was ``n - 7``), and a source drops the words of slot ``n`` that it still holds at a
release whose first table is for slot ``n + 10`` or later. A start that reads 7 later at alignment is then either
nine slots back and taken before the first IFFT beat of the table's slot, or seven on and taken from that beat on.
The RTL (7891233) discards the first kind. Each input FIFO counts the entries that it took before the last first
beat of a slot, and a word pushed on the beat's own edge does not count.

Model and cases
---------------

The model's release times now include the release of a core reset (``reset_time``, half a table before the first
table after it), and ``run()`` takes any sequence of resets (``Reset``: the first table whose slot had not begun,
the first table taken after the release, and where each stream stood). The window functions follow the restated
bounds, each source passes over the words it drops at a release (``source_drops``), and ``begin_slot`` discards a
start that reads 7 later and was released before the slot's first beat. ``reset_restarts`` no longer refuses a
restart three slots on, which a second reset before the first beat gives, and refuses only more than two lost
tables in a row. ``tests/test_model.py`` passes 29 of 29. The six new tests import names that the old model lacks,
and with the new discard switched off two of them fail (slot 19 reads ``0x300``, slot 3's word).

The generator checks every case against the window and refuses a reset case whose sources would have to drop
words, since the bench's sources do not. Both checks refused a probe of ``reset_repeat`` (not kept): with slot 3's
words held half a table past slot 12's first beat, ``srs word 0 of slot 3 is held past its window``, and with the
last reset's first table moved to slot 13, ``srs would drop words at the release of the reset before table 13``.
``window.hex`` gains one line for the release of a reset before each table, so every case folder changed in that
file alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Slots
     - What happens
   * - ``reset_repeat``
     - 20, slot numbers 0 to 15, then 0 to 3
     - PUSCH on PRBs 0 to 19 in every slot, SRS on PRB 100 in symbol 13 of slots 3 and 19 (both numbered 3), three
       words each. Resets drop the tables of slots 3, 10 and 11. The SRS source holds slot 3's words until the last
       release. Slots that the resets drop are zeros in ``ifft.hex`` and are never sent.
   * - ``ref_seven_later``
     - 8, slot numbers 5 to 12
     - PUSCH on PRBs 0 to 19 in every slot with DMRS in symbol 2 of slot 7 alone. The reference source sends slot
       7's start of slot from slot 0's first beat, where it reads 7 later and must be kept.

Testbench
---------

``+test=reset_repeat`` resets the core for 20 cycles three times. The first two come once symbol 3 of the slots of
tables 2 and 9 has gone out, and the bench requires that the block has then taken exactly the next table. The third
comes at the falling clock edge two cycles after the edge that takes table 11's last word, and the bench requires
that nothing of that slot has gone out. After each reset the block must take the table after the one dropped. The
L1 controller offers each table as the block takes it. The SRS source offers slot 3's words from the last release,
and the bench requires that the block took all three before the first beat of table 12 and took slot 19's start
after that beat. ``+start_edge=on`` holds ``ifft_tready`` low once the beat is presented, so that slot 19's start
and the beat are taken on the same edge, and ``+start_edge=late`` has slot 3's words taken on the three edges
before the beat, the latest that the window allows.

After any core reset the sources now keep to the reset line of the first table after it, so the post-reset clause
is ``n - 6`` in every reset run. ``make bench-faults`` runs 26 runs, the 18 of r10 and these eight, each at
``FIFO_DEPTH`` 4 and 12: ``+test=resync +case=ref_seven_later`` and ``+test=reset_repeat`` plain, with
``+start_edge=on`` and with ``+start_edge=late``.

Results
-------

``bash tests/bench_faults.sh`` with ``RTL=`` at a copy of 65a8596's ``rtl/``, and ``make bench-faults`` at
701bc92, whose ``rtl/`` is 7891233's. A third copy of 7891233's RTL, not kept, counts the word pushed on the
beat's own edge as early (``early_now = slot_begun ? count : early_count`` in ``ulgb_in_fifo``).

.. list-table::
   :header-rows: 1

   * - Run, depths 4 and 12
     - 65a8596
     - 7891233
     - early count on the beat's edge
   * - ``reset_repeat``
     - FAIL, FAIL
     - pass, pass (178,542 beats, 4.2 and 4.7 s)
     - pass, pass
   * - ``reset_repeat +start_edge=on``
     - FAIL, FAIL
     - pass, pass
     - FAIL, FAIL (``no progress: no ifft beat for 30000 cycles, next expected beat 228501 (slot 19 symbol 13
       word 0, PRB 0)``)
   * - ``reset_repeat +start_edge=late``
     - FAIL, FAIL
     - pass, pass
     - pass, pass
   * - ``ref_seven_later``
     - pass, pass
     - pass, pass (91,728 beats)
     - pass, pass
   * - the 18 runs of r10
     - 18 pass
     - 18 pass
     - not run

Every failure on 65a8596 is the same beat::

   BENCH FAIL test=reset_repeat case=reset_repeat: beat 228801 (slot 19 symbol 13 word 300, PRB 100): layer 0 RE 0
   differs, got b95057a58a64d0dc98eb93e254940739 expected d554ccc6e83ee9fa3b10edd104be1a49

The word received is the first SRS word of slot 3 in ``srs.hex``. On 7891233 the log reads::

   core reset for 20 cycles at beat 106470 (slot 9 symbol 4 word 0, PRB 0), with desc word 24 taken (a table's last)
   core reset: output restarts at table 12 (slot number 12), 3 after table 9, whose output began last
   SRS source: 3 words taken before the first beat of table 12 at edge 91318, from edge 88943 to 88945, start of
   table 19 taken at edge 91318

That last line is from ``+start_edge=on`` at depth 4.

``signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`` at bfdad36 passed every
check: design 14 of 14, bench 16 of 16 (``bench_fill_cycles`` 828), lines 99.3% and branches 99.3%, and mutants
90.0% (27 of 30) and 75.0% (15 of 20) of the control mutants. Two survivors lie in the new logic: mutant 25 sets
``beat_seen`` of the reference stream's frame to 0 instead of 1, and mutant 103 holds the 7-later term of the SRS
frame's ``stale`` at 0. None of the twelve runs of ``design.json`` has a stale start or a start of slot that
reads 7 later on the reference stream. Sign-off's mutated bench kills mutant 103 with ``+test=reset_repeat`` (the
beat above), and mutant 25 with ``+test=resync +case=ref_seven_later`` (``no progress ... next expected beat 81900
(slot 7 symbol 2 word 0, PRB 0)``). Sign-off does not count those runs, so both remain survivors there.

The fix revision's bench and model patches were written again, with only context and the model test's import list
changed. ``make fix-bench-faults`` passed 26 of 26, and ``make fix-function`` design 14 of 14 and bench 16 of 16.
``tests/internal_checks.sh`` at 701bc92 passed 16 of 16, the twelve runs of ``design.json`` and the three
``reset_repeat`` runs and ``ref_seven_later`` at depth 4.

What is not covered
-------------------

- A start of slot 7 later taken the cycle before the beat is discarded by the frame, which treats any start
  before the beat as early, and not through the FIFO's count. Every SRS slot has three words, so a compliant
  stale start comes three edges before the beat at the latest (``+start_edge=late``), and the FIFO's count of a
  word pushed one edge before the beat is never the deciding term.
- No run has a source that must drop words at a release. The generator refuses such a case, and the drop is
  checked in the model alone.
- Lost tables together with repeated resets are not tried.
- Sign-off's bench takes twelve runs at most. ``design.json`` now names ``+test=reset_repeat`` and
  ``+test=resync +case=ref_seven_later`` in place of ``+test=core_reset`` and ``+test=backpressure +seed=2``,
  which CI runs beside them (``bench_runs_outside_signoff``). ``signoff run signoff/udine_ulgb.toml --only
  lock,design,bench,coverage,mutants`` at a727fcb passed: mutants 93.3% (28 of 30) and 80% (16 of 20), lines
  99.3% and branches 99.3%, with mutants 25 and 103 caught. The survivors are 4, 19, 95, 96, 97 and 110 (the
  reset term of the PUCCH FIFO's ``tready``, release 1.6's survivor 109 under a new number). The other runs of
  ``make bench-faults`` are not in sign-off's draw, nor in its gate simulation.
- Every reset comes after a table's last word.
