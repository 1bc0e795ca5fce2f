r03 Bench and mutants on the integrated RTL
===========================================

The first run of the twelve bench runs on the integrated RTL (``signoff run --only lock,design,bench``) passed
eight. Two were bench faults and were fixed in the bench: the workload's ``fill_cycles`` was measured on a symbol
whose drain start was set by the previous symbol's drain rather than by its own fill, and the core reset run
restarted at a table that a stream had already passed. The two backpressure runs failed on the design:

.. code-block:: text

   fail run/test=backpressure,seed=1: BENCH FAIL test=backpressure case=multi: gap inside a symbol with ifft_tready high

A trace showed the cause. A new symbol's drain started as soon as bank 0 was free, while banks 1 and 2 still held
the previous symbol's words 817 and 818 behind a low ``ifft_tready``. Words 1 and 2 of the new symbol then waited
for those banks, and the stream paused inside the symbol. The drain now reports idle only when banks 0 to 2 are
free (commit fa825b7), and the specification states the pause between symbols. All twelve runs then passed, with
``FIGURE fill_cycles 832`` at ``FIFO_DEPTH`` 8 and 828 at depth 4.

The first mutant run (``signoff run --only mutants``, 5 minutes 23 seconds) caught 24 of 30 mutants over all
modules, against 26 needed, and passed the control-logic draw. The survivors over all modules:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a better test needs
   * - 4
     - PUCCH framing ``align`` register loses its reset
     - a core reset while PUCCH is mid-symbol
   * - 19
     - bit 59 of a descriptor table's write data stuck at 1
     - none can see it: bits 63:54 of an entry are ignored by the specification, so the mutant changes no output
   * - 20
     - the reference share's ``error_ahead`` inverted
     - a framing error on the reference stream alone, counted once
   * - 21, 22, 30
     - the PRB map's mark and unmark terms
     - unwinds on both layers and on layer 0 writers other than PUSCH
   * - 91, 96
     - PUCCH later-slot detection, SRS unwind
     - a PUCCH start of slot with a later number, an SRS framing error
   * - 97, 98, 104
     - the PUSCH mappers' answer after an abort, the reference framing's ready during an abort
     - aborts that start on layer 1 and on the reference stream

The miss stood in ``signoff/pending`` until the framing run gained these cases.

Better tests for the survivors
------------------------------

A repeat of the mutant run on the same RTL (4 minutes 28 seconds) gave the same 24 of 30 and 15 of 20, with the
descriptor bit now drawn as mutant 18. We then grew the framing case ``short_source`` from three slots to nine
(commit 4809027), with the model giving every expected beat and counter. The new slots hold a framing error on
the reference stream alone in the DMRS symbol of a one-layer PUSCH, and one on pusch1 alone. A two-layer PUSCH on
all 273 PRBs is one word short on pusch1 in one slot, and its last pusch0 word has no ``tlast`` in the next, so
both layers unwind every PRB in both buffers. SRS on all 273 PRBs and PUCCH on eleven PRBs are each one word short, so those writers unwind
too. The PUCCH source skips a slot, so its next start of slot is a later slot at alignment. The pusch0 source
skips a slot whose PUSCH starts with a PTRS symbol, while one word to discard puts the reference stream's start of
slot in the cycle of the abort. Eight framing errors are expected, at least one on each stream.

The ring reset run now also covers the second review's R2.4 (commit 7e39c7f). After a decoy configuration has
reached the core, both resets fall together and the ring is released 2,000 core cycles after the core. No symbol
may go out while the ring is still in reset, and the first slot must then run on the ring's reset values, which
differ from the decoy's in slot 0 symbol 9 of the ``mixed`` case. Both checks were seen to fail on a bad input:
with the ring left out of that reset the core sent its first symbol at once, and with that check taken out slot 0
symbol 9 showed the decoy's priority.

``signoff run --only design,bench,mutants,coverage`` (5 minutes 38 seconds) then passed design, bench and
coverage, with 99.2% of lines and 99.3% of branches. The twelve runs took 14.5 seconds of simulation together,
against 40 allowed, and the nine-slot framing run is the longest at 2.7 seconds.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Before
     - After
     - Needed
   * - over all modules
     - 24 of 30 (80%)
     - 28 of 30 (93%)
     - 26 of 30
   * - control logic
     - 15 of 20 (75%)
     - 17 of 20 (85%)
     - 14 of 20

The reference error caught mutant 20, the full-band and SRS unwinds caught 21, 22 and 30, the skipped PUCCH slot
caught 91, and the reference start of slot in the abort cycle caught 104, which hung the run. Five mutants
survive. The tool's proof ran out of time on 4, 96, 97 and 98, so the reasons given for them are our reading of
the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test shows it
   * - 4
     - PUCCH framing ``align`` register loses its reset
     - every symbol 0 command sets ``align`` before the stream owes a word, and the first command after a core
       reset is always symbol 0 of a new table, so the value left by the reset is never used
   * - 18
     - bit 59 of a descriptor table's write data stuck at 1
     - bits 63:54 of an entry are ignored by the specification, so no output depends on them
   * - 96
     - SRS unwind started by a framing error outside the run state
     - the SRS framing check counts words only while the mapper runs its symbol, so an error is never raised in
       another state
   * - 97
     - pusch1 clears its answered flag in every idle cycle
     - after an abort, layer 1 then answers ``done`` a second time for the same symbol, never later than layer 0
       does, so the symbol's done set already holds it (the one-layer PUSCH with a reference error in slot 3
       reaches this)
   * - 98
     - pusch0's answered flag ignores an abort while it is aborting
     - a stop of the group gives one abort pulse, and the streams are stopped for the rest of the slot, so no
       second abort meets the aborting state

The pending row for the mutant score was removed. The bench was not run on netlists here.
