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

The miss stands in ``signoff/pending`` until the framing run gains these cases. Coverage was not yet measured.
