f01 Fix revision: model, bench and directed runs
================================================

The fix revision changes three things that software sees. ``PRIORITY`` resets to 00000006 (PUSCH 2, PUCCH 1,
SRS 0), equal levels rank PUSCH above PUCCH above SRS, and ``REVISION`` at 0x09 reads 00000001 and ignores writes
(the change table of the release 1.3 plan, Udine-ULGB architecture, section "The change"). The model patch
(``eco/fix/model.patch``) makes these the model's reset configuration, rank and register table, adds self-tests
of them to ``tests/test_model.py`` and adds four cases to the generator. The bench patch (``eco/fix/tb.patch``)
adds five directed runs, one a line in ``eco/fix/bench_runs.txt``. ``make fix-sources`` applies both to the copy
in ``build/udine_ulgb_fix/src``, with the RTL patch, and writes every case again with the patched generator.

Directed runs
-------------

The four overlap cases share one table. Its outcome at the reset value and at equal levels of PUSCH and PUCCH is
in the fourth column, and at the base's 0x9 in the last.

.. list-table::
   :header-rows: 1

   * - Symbols
     - PUSCH (PRBs)
     - PUCCH, SRS (PRBs)
     - Kept at 0x6 and 0x3F
     - Kept at 0x9
   * - 0, 1
     - 0 to 99, two layers, DMRS in 1
     - 10; 10 and 11
     - PUSCH
     - PUCCH
   * - 2, 3
     - 0 to 99, two layers
     - 0; 96 to 99
     - PUSCH
     - PUCCH, SRS
   * - 4, 5
     - 20 to 59, two layers
     - 55 to 64; 60 to 63
     - PUSCH, SRS
     - PUCCH
   * - 6
     - 100 to 199, two layers
     - 250 and 251; none
     - PUSCH, PUCCH
     - PUSCH, PUCCH
   * - 7
     - 100 to 199, two layers
     - 150; 250 to 265
     - PUSCH, SRS
     - PUCCH, SRS
   * - 8
     - none
     - 150 and 151; 148 to 163
     - PUCCH
     - PUCCH
   * - 9
     - 100 to 199, two layers
     - none; 199 to 214
     - PUSCH
     - PUSCH
   * - 10
     - 30 to 39, layer 0
     - 35; none
     - PUSCH
     - PUCCH

Symbols 4 and 5 show that a dropped PUCCH drops no SRS, and symbols 8 and 9 hold the ranks that the fix keeps.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks through the ports
   * - ``+test=priority_core_reset``
     - 3 slots, nothing committed
     - ``rst_n`` alone in symbol 5 of slot 0, with table 2 held back. ``rst_n`` rises just ahead of a falling
       edge of ``ring_clk``, so a read of ``PRIORITY`` is sampled at the first rising edge after it and must
       answer 00000006. Slot 2 runs the overlaps on the value that the core copies from the shadow after its
       reset. Slots 0 and 1 have no overlap, so the read is the first check that a wrong reset value fails.
   * - ``+test=priority_ring_reset``
     - 2 slots, 0x9 then the reset value
     - ``ring_rst_n`` alone in symbol 2 of slot 0, whose 0x9 was committed. A write of 3F at the last edge in
       reset is ignored, and a read of ``PRIORITY`` in the first cycle out of reset answers 00000006. Slot 0 keeps
       0x9. A commit without a write then brings the reset value through the shadow into slot 1.
   * - ``+test=overlap_reset_value``
     - 1 slot, nothing written or committed
     - the overlaps on the reset value that the core copies after the start-up reset
   * - ``+test=overlap_equal_levels``
     - 4 slots at 0x3F, 0x05, 0x35 and 0x00
     - the overlaps at equal levels, each written and committed; with 0x35 SRS is above both and still PUSCH wins
       over PUCCH in symbols 7 and 10
   * - ``+test=revision``
     - ``workload``
     - ``REVISION`` reads 00000001, answers 00000001 to writes of FFFFFFFE, 0 and 55555555 with a read in the
       next ring cycle, and reads it back. ``PRIORITY`` and ``ID`` do not change, and the addresses one bit away
       (0B, 0D, 19, 29, 49, 89) read zero and ignore writes.

Every run of the patched bench also reads ``REVISION`` at its end. The runs that are not directed read
``PRIORITY`` (00000006) and ``REVISION`` at their start, and the unused address that they read there moves from
0x09 to 0x0A. The directed runs leave those two start-up reads to their own steps, so that each fails first on its
own check. A new case file, ``plan.hex``, gives each symbol's kept and dropped channels, and a wrong beat's
message names them. The case folder comes from ``+case_dir``, which the fix's ``design.json`` adds to every run.

The patched generator writes the base's cases again with the fix's default configuration (0x6). In the patched
copy 123 beats of ``multi`` and 333 of ``mixed`` change, with ``mixed``'s ``STAT_DROPS`` at 8 where the locked
case has 6. The other cases keep their beats. No generated file is committed. CI's ``vectors_current`` step holds
``tests/cases`` to the base's generator, and the fix's cases are written from the committed generator and patch
with fixed seeds by every ``make fix-sources`` (3.8 MB for the four new cases, 12 MB for the whole copy).

Results
-------

We ran the bench in the simulator from ``build/fix_bench`` on the copy of ``make fix-sources``, on top of commit
b73de52 with this commit's patches, and then the sign-off check below. The patched model's self-test passed
19 of 19. With the base's rank, reset value and ``REVISION`` put back into the patched model, five of them fail.

a. The patched bench and cases on ``rtl/`` as it is. Each directed run fails on its own check:

.. code-block:: text

   priority_core_reset   PRIORITY in the first ring cycle after a core reset alone reads 00000009, expected the reset value 00000006
   priority_ring_reset   PRIORITY in the first ring cycle after a ring reset alone answered 200100000009, expected 200100000006 (answered 1)
   overlap_reset_value   beat 0 (slot 0 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 000...0 expected db5b5fab...;
                         in this symbol the case keeps PUSCH on both layers and drops PUCCH and SRS
   overlap_equal_levels  beat 0 (slot 0 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 000...0 expected 87751d4c...;
                         in this symbol the case keeps PUSCH on both layers and drops PUCCH and SRS
   revision              REVISION: register 09 reads 00000000, expected 00000001

b. The patched bench on the patched RTL passed all 17 runs, the twelve locked ones and the five directed ones.

c. The locked bench and cases on the patched RTL failed all 12 runs, each at its first ring check:

.. code-block:: text

   ERROR at 128.300 ns, core cycle 136: PRIORITY after reset: register 01 reads 00000006, expected 00000009

A scratch copy of the locked bench that goes on after a failed check listed every check that fails:

.. list-table::
   :header-rows: 1

   * - Runs
     - Failed checks
     - Cause
   * - all 12
     - ``PRIORITY after reset`` and ``after beats for other nodes`` read 00000006
     - reset value
   * - all 12
     - ``unused address`` 09 reads 00000001
     - ``REVISION``
   * - ``mixed``, ``backpressure +seed=2``, ``ring_reset``
     - 33 beats of slot 2 symbol 1, ``STAT_DROPS`` 7 (8 in ``ring_reset``) against 6
     - rank at equal levels (slot 2 runs 0x3F)
   * - ``ring_reset``
     - ``PRIORITY after ring reset`` and ``after a ring reset longer than the core's``, and 300 beats of slot 0
       symbol 5, where PUSCH is kept
     - reset value, on which slot 0 runs after the core's copy

The specification expects only the runs that read ``PRIORITY`` after reset or rank PUCCH above PUSCH at equal
levels to fail. The set of runs agrees, because every locked run reads ``PRIORITY`` after its start-up reset. The
causes do not quite: every run also reads 0x09 as unused, and ``ring_reset`` also sends traffic on the reset
value. No other check failed in any run, so nothing else seen at the ports moved. The locked bench on ``rtl/``
passed 12 of 12.

Sign-off
--------

``signoff run signoff/udine_ulgb_fix.toml --only lock,design,bench --out build/signoff_fix_bench`` ran the bench
in Verilator:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  design       13 of 14 items passed, 12 s
           fail bench/runs: 17 runs (at most 12) [open: ...]
   PASS  bench        21 of 21 items passed, 26 s
   figures: bench_fill_cycles=828

The 17 runs took 11.8 seconds of simulation, of 40 allowed, and the five directed ones 3.7 seconds.

Open
----

- The sign-off command allows twelve runs, and the locked bench has twelve, so any directed run breaks the rule.
  The row in ``signoff/pending`` keeps it open. Meeting it needs locked runs merged or dropped at the fix level,
  or the directed steps folded into locked runs by plusargs.
- Coverage, mutants and the gate-level runs of the fix were not run. No partial fix (the reset value in the
  working register but not in the shadow, say) was planted as a fault. The core reset and reset-value runs see the
  shadow's value through traffic, so they should catch one, but that is argued, not seen.
- The read after the core reset lands on the first ``ring_clk`` edge only while the clock period is under 1 ns,
  as in every run. A longer ``+period_ns`` moves it to the second edge.
- The bench keeps its own constants for the reset value and ``REVISION`` beside the model's register table.
  They agree through the model's self-test, not through a generated file.
- ``doc/interface.rst`` still gives the base's reset value and rank and an unused 0x09, so the fix's expectations
  were taken from the plan's change table.
