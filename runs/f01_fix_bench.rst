f01 Fix revision: model, bench and directed checks
==================================================

The fix revision changes three things that software sees. ``PRIORITY`` resets to 00000006 (PUSCH 2, PUCCH 1,
SRS 0), equal levels rank PUSCH above PUCCH above SRS, and ``REVISION`` at 0x09 reads 00000001 and ignores writes
(the change table of the release 1.3 plan, Udine-ULGB architecture, section "The change"). The model patch
(``eco/fix/model.patch``) makes these the model's reset configuration, rank and register table, adds self-tests
of them to ``tests/test_model.py`` and puts one table of overlaps into two cases of the generator. The bench patch
(``eco/fix/tb.patch``) checks each changed behaviour through the ports in one of the locked bench's twelve runs.
Sign-off's design check takes twelve runs at most, so the fix level's bench has exactly the locked runs, with the
``+case_dir`` that its ``design.json`` adds. ``make fix-sources`` applies both patches to the copy in
``build/udine_ulgb_fix/src``, with the RTL patch, and writes every case again with the patched generator.

Overlap table
-------------

Both overlap checks run this table of entries. Its outcome at the reset value and at equal levels of PUSCH and
PUCCH is in the fourth column, and at the base's 0x9 (and the fix's 0x19)
in the last.

.. list-table::
   :header-rows: 1

   * - Symbols
     - PUSCH (PRBs)
     - PUCCH, SRS (PRBs)
     - Kept at 0x6 and 0x3F
     - Kept at 0x9 and 0x19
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

Where each check runs
---------------------

The first version of this bench ran the checks as five runs of their own, 17 runs in all, more than the design
check allows. Each check now sits in the locked run that already exercises its part of the block.

.. list-table::
   :header-rows: 1

   * - Run
     - Check of the fix
     - Why this run
   * - ``+test=workload``
     - ``REVISION`` answers 00000001 to a burst of a write of FFFFFFFE, a read in the next ring cycle, a write
       of 0 and a read, then to a write of 55555555 and a read. ``PRIORITY`` and ``ID`` keep their values, and
       the addresses one bit away (0B, 0D, 19, 29, 49, 89) read zero and ignore writes.
     - The default run, on whose case the check ran before. It runs while the slot streams, so the run keeps its
       length (15,503 core cycles) and its fill figure (828).
   * - ``+test=hopping``
     - Slot 0 runs the overlap table on the reset value that the core copies after the start-up reset, with
       nothing written or committed.
     - The slot must come before the first write. The ``mixed`` case would read more naturally, but three runs
       share it, and a slot put ahead of it would move the resets of ``ring_reset``. ``hopping`` is played by its
       own run alone and is about where channels meet. Its commit of 0x39 moves into slot 0, with the same write
       and commit checks.
   * - ``+test=config_split``
     - Slots 3 to 6 run the overlap table at 0x19, 0x3F, 0x05 and 0x35, with PUSCH_CFG 0x1B.
     - A later phase of configuration changes, each ``PRIORITY`` written two slots ahead and committed one slot
       ahead, as the run already does for slot 2. The case is played by this run alone.
   * - ``+test=core_reset``
     - ``rst_n`` alone before the first commit, with nothing written to the ring since its reset. ``rst_n``
       rises just ahead of a falling edge of ``ring_clk``, so a read of ``PRIORITY`` is sampled at the first
       rising edge after it and must answer 00000006. The sources are held back until then, so that no word is
       lost.
     - The only run with a core reset alone. Its reset in slot 1 comes after the first commit, when ``PRIORITY``
       holds a written 0x6. Running ``multi`` on the unwritten value instead would fail on the base's RTL in
       slot 0 symbol 5, where PUSCH meets PUCCH, before that reset is reached.
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone in slot 0 symbol 2, after 0x36 was written and committed for slot 1. A write of 3F at
       the last edge in reset is ignored, and the read of ``PRIORITY`` in the first cycle out of reset answers
       00000006.
     - The only run with a ring reset alone. The read of ``ID`` that the other releases make in the first cycle
       comes in the second cycle here. ``ID`` in the first cycle is still read after the start-up release of
       every run and after this run's long ring reset.

Every run reads ``PRIORITY`` (00000006) and ``REVISION`` at its start and ``REVISION`` at its end, and the unused
address of the start-up reads moves from 0x09 to 0x0A. On a block without the fix the start-up reads would fail
first in every run. The five runs above therefore hold back the verdict on their reads of the reset value and of
``REVISION`` until their own check has run, and then judge them with the usual message. A run that never reaches
its check judges them before its end checks. A new case file, ``plan.hex``, gives each symbol's kept and dropped
channels, and a wrong beat's message names them.

The patched generator writes the base's cases again with the fix's default configuration (0x6). ``hopping`` now
has three slots and ``config_split`` seven, whose first three keep their beats. In the patched copy 126 beats of
``multi`` (slot 0 symbol 5) and 333 of ``mixed`` change, with ``mixed``'s ``STAT_DROPS`` at 8 where the locked
case has 6. The other cases keep their beats. No generated file is committed. CI's ``vectors_current`` step
holds ``tests/cases`` to the base's generator, and the fix's cases are written from the committed generator and
patch with fixed seeds by every ``make fix-sources`` (9.4 MB of cases in the copy).

``eco/fix/bench_runs.txt`` stays, with a comment and no run. ``eco/fix/design_json.py`` is unchanged and still
fails when the bench patch exists and the list does not, so that a list left empty on purpose differs from a lost
one. It now writes the twelve locked runs (``12 runs (0 directed)``).

Results
-------

We ran the twelve runs in the simulator from ``build/fix_fold`` on the copy of ``make fix-sources`` at commit
7860e40, and then the sign-off check below. The patched model's self-test passed
19 of 19. The model and its self-test are as before.

a. The patched bench and cases on ``rtl/`` as it is. The five runs fail first on their own checks:

.. code-block:: text

   workload      REVISION: the write of fffffffe answered 200900000000, expected 200900000001
   hopping       beat 0 (slot 0 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 000...0 expected 5bc8fbbc...;
                 in this symbol the case keeps PUSCH on both layers and drops PUCCH and SRS
   config_split  beat 45864 (slot 4 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 000...0 expected 01f0a53c...;
                 in this symbol the case keeps PUSCH on both layers and drops PUCCH and SRS
   core_reset    PRIORITY in the first ring cycle after a core reset alone reads 00000009, expected the reset value 00000006
   ring_reset    PRIORITY in the first ring cycle after a ring reset alone answered 200100000009, expected 200100000006 (answered 1)

The other seven fail first on ``PRIORITY after reset: register 01 reads 00000009, expected 00000006``. A scratch
copy of the patched bench that goes on after a failed check listed the rest. The held reads fail after each check
(``PRIORITY after reset``), so the hold was seen to judge them.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed checks on ``rtl/``
   * - ``workload``
     - all six steps on ``REVISION``, with ``PRIORITY``, ``ID`` and the neighbours passing, then ``PRIORITY after
       reset`` and ``REVISION at the end``
   * - ``hopping``
     - slot 0 symbols 0 to 5, 7 and 10, where the last two columns of the table differ (1,800 beats), then the
       held read and ``REVISION at the end``. Slots 1 and 2 at 0x39 pass
   * - ``config_split``
     - the same symbols in slots 3, 4 and 6, and symbols 7 and 10 alone in slot 5 (0x35, SRS above both), then
       the held read and ``REVISION at the end``. Slots 0 to 2 pass
   * - ``core_reset``
     - the read after the core reset, then the held read and ``REVISION at the end``
   * - ``ring_reset``
     - the read after the ring reset, the held read, ``PRIORITY after ring reset``, 300 beats of slot 0 symbol 5
       (the reset value after the long ring reset), 33 beats of slot 2 symbol 1 (0x3F), ``REVISION at the end``
       and ``STAT_DROPS``

b. The patched bench on the patched RTL passed 12 of 12 in the simulator, and so did ``+test=core_reset
+case=reset_flags`` and ``+test=mixed +case=map_groups``, which the case notes name. ``make fix-function`` ran
them in Verilator (see Sign-off).

c. The locked bench and cases on the patched RTL failed all 12 runs as before, each at its first ring check:

.. code-block:: text

   ERROR at 128.300 ns, core cycle 136: PRIORITY after reset: register 01 reads 00000006, expected 00000009

A scratch copy of the locked bench that goes on after a failed check listed the same failed checks as the first
version of this record:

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

``make fix-function`` (``signoff run signoff/udine_ulgb_fix.toml --only lock,design,bench --out
build/signoff_fix_function``) ran the bench in Verilator. Its first run, with the ``bench/runs`` row still in
``signoff/pending``, failed the design check on the stale row (``nothing fails under the pending row
udine_ulgb_fix:design:bench/runs: remove the row``). With the row removed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 24 s
   SIGNOFF PARTIAL udine_ulgb_fix (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...
   figures: bench_fill_cycles=828

The design check's ``bench/runs`` item reads ``12 runs (at most 12)``. The twelve runs took 9.1 seconds of
simulation (``rtl_simulation_s``), of 40 allowed, against 11.8 for the 17 runs before. The longest is
``config_split``, 79 us of simulated time in 1.8 s.

Mutant survivors of the fix level
---------------------------------

Sign-off run 26b drew the fix level's mutants from the patched RTL and caught 26 of 30 over all modules (86.7 %)
and 16 of 20 in control logic (80 %), against 27 of 30 and 17 of 20 for the base in run 26. The draw is the
base's, mutant for mutant, with the same changes (two lines of the ring node and the configuration link moved
with the patch). Six of the eight survivors are the base's own, and two (8 and 109) were caught in run 26
(``ring_reset`` and ``hopping``) and survive the patched bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Base (run 26)
     - Answer
   * - 0 (all)
     - ``ulgb_prb_map.sv:66``, a PRB flag's unset term inverted
     - survived
     - open, see below
   * - 4 (all)
     - ``ulgb_stream_frame.sv:57``, PUCCH framing ``align`` loses its reset
     - survived
     - ``tests/formal/pucch_align.sby``, passes on the patched RTL
   * - 8 (all)
     - ``ulgb_desc_engine.sv:420``, SRS is dropped by PUSCH even where PUCCH drops that PUSCH
     - caught
     - ``config_split`` slot 3 at 0x19, fails on the mutant
   * - 19 (all)
     - ``ulgb_desc_ram.sv:23``, bit 59 of table 1's write data stuck at 1
     - survived
     - ``tests/formal/desc_ignored_bits.ys``, equivalent, proven again on the patched RTL
   * - 95 (control)
     - ``ulgb_word_mapper.sv:142``, SRS unwind without the run-state term
     - survived
     - ``tests/formal/word_mapper_unwind.sby``, files unchanged by the fix
   * - 96 (control)
     - ``ulgb_pusch_mapper.sv:383``, pusch1 clears its answered flag in every idle cycle
     - survived
     - ``tests/formal/pusch_answered.sby`` and ``pusch_answered_copy.ys``, files unchanged by the fix
   * - 97 (control)
     - ``ulgb_pusch_mapper.sv:378``, pusch0's answered flag ignores an abort while aborting
     - survived
     - ``tests/formal/pusch_abort.sby``, passes on the patched RTL
   * - 109 (control)
     - ``ulgb_desc_engine.sv:429``, ``keep`` loads in every state but ``STATE_KEEP``
     - caught
     - ``config_split`` slot order, fails on the mutant

The fix changes the rank in the descriptor engine, the reset value and ``REVISION`` in the ring node, and a
comment in the configuration link. ``word_mapper_unwind`` and ``pusch_answered`` read none of these files, so
their results stand. The other three read the descriptor engine and were run again on a copy of the patched RTL:

.. code-block:: text

   desc_ignored_bits   760 are proven and 0 are unproven, Equivalence successfully proven!   1 s
   pucch_align         DONE (PASS, rc=0), both tasks                                             1 s
   pusch_abort         DONE (PASS, rc=0), all four tasks                                        16 s

Mutant 8 needs PUCCH ranked above PUSCH and PUSCH above SRS. The base reached that rank with its reset value
0x9 and with 0x3F at equal levels, and no slot of the patched bench ran it. Mutant 109 only moves ``STAT_DROPS``
events of PUSCH between symbols, since the command reads ``keep`` later, in ``STATE_READY``. With the mutant the
first drop step judges PUSCH on the overlaps of the symbol before. In the overlap table these moves cancel within
each slot (0x35 loses the drop of symbol 0 and gains one in symbol 4), so the final count did not change.

Both are answered in ``config_split``, whose case is played by that run alone. Slots 3 to 6 now run PRIORITY
0x19, 0x3F, 0x05 and 0x35, where they ran 0x3F, 0x05, 0x35 and 0x00. The value 0x00 set every level equal, as
0x3F does, so it ranked the channels the same way. At 0x19 (PUCCH at 2, PUSCH and SRS at 1) the overlap table
keeps what the base kept at 0x9 (last column of the table above), with SRS kept in symbols 2 and 3 beside a
dropped PUSCH. Slot 3 follows slot 2's table, where PUSCH meets SRS but never PUCCH, so the stale overlap of
mutant 109 keeps the PUSCH of slot 3 symbol 0 and the count comes out one short. The change is in the case
generator of ``eco/fix/model.patch``. ``make fix-sources`` rewrote only ``config_split``'s ``config.hex``,
``plan.hex``, ``ifft.hex`` and ``about.txt``, and ``status.hex`` still expects 60 drops. The run keeps its length
(79 us of simulated time). The sign-off's own mutant bench from run 26b, run with the new cases:

.. code-block:: text

   no mutant    BENCH PASS
   mutant 8     ERROR at 35223.983 ns, core cycle 37432: beat 36324 (slot 3 symbol 2 word 288, PRB 96): layer 0
                RE 0 differs, got 000...0 expected 5c1c0193...; in this symbol the case keeps PUCCH and SRS and
                drops PUSCH on both layers
   mutant 109   ERROR at 78858.300 ns, core cycle 83803: STAT_DROPS: register 05 reads 0000003b, expected 0000003c

``make fix-function`` passed with the new case:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 28 s

The mutant check was then run once on the new case, with the fix level's other files from run 26b
(``signoff run signoff/udine_ulgb_fix.toml --only mutants --out build/signoff_fix_mutants -D
fix=<run 26b's fix folder>``), which reads the sources and cases of this checkout's copy. It caught 8 and 109 in ``config_split`` and left the base's six survivors, the
base's score:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 198 s
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Survivor 0 stays open. Record r07 answered it with the case ``map_groups``, which fails on copies of the RTL with the
unset of PRB 180 inverted for writer 0, 1 or 2, and those copies of the patched RTL fail it in both buffers too
(first at beat 540, slot 0 symbol 0, for writer 1 and buffer 0). The sign-off's own mutant 0 does not. Its mutant
benches from run 26 and run 26b both pass ``+test=mixed +case=map_groups`` with ``+signoff_mutant=0``, so the
drawn term is not the flag that r07 named. In the mutant netlist the term reads the number of one writer at high
part 11 and low part 4 and feeds bit 28 of a 32-flag group register, which does not match PRB 180 by position.
It was not traced further. ``map_groups`` is not in the sign-off bench in either case, so the tool counts the
survivor regardless. A test that answers it must first find the flag from the mutant netlist, then mark and hold
the writer numbers that reach it.

With the new case the patched bench was run on ``rtl/`` again for ``config_split``: it fails first in slot 4,
the first slot at equal levels, as the table of result a now shows (slot 3 at 0x19 ranks as in the fix), and it
passes on the patched RTL. The other four runs of result a are unchanged by the new case.

Reset values in traffic after a reset of one domain
---------------------------------------------------

The ring node keeps the configuration three times: the working registers that a ring read shows, the committed
set that a ``COMMIT`` write loads from them, and the shadow that each transfer to the core loads from the
committed set. All three reset to 0x6 in the fix. A read of ``PRIORITY`` after a reset judges only the working
registers, so two paths from a reset value into traffic had no slot of their own:

- After a core reset alone, the core's request copies the committed set. In ``core_reset`` the first commit
  had already loaded it with a written 0x6, so the committed set's own reset value never reached a slot.
- After a ring reset alone, a ``COMMIT`` with nothing written sends the working registers' reset values.
  ``ring_reset`` wrote 0x3F before its commit.

Both are back in the twelve runs. The rows of ``core_reset`` and ``ring_reset`` in the table of where each check
runs change as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What the slots show
   * - ``+test=core_reset``
     - The first write and commit are gone, as in ``hopping``. The core reset before any commit stays, so slot 0
       runs on what the core's request copied after it. ``multi`` runs the default configuration in all four
       slots, so nothing is committed in the whole run.
     - Slot 0 symbol 5, where PUSCH meets PUCCH, runs on the committed set's reset value. The core reset in
       slot 1 copies the same unwritten value for slots 3 on, whose tables have no overlap that 0x6 and 0x9
       rank differently.
   * - ``+test=ring_reset``
     - The run plays its own case, ``ring_reset``, in place of ``mixed``. After the ring reset alone in slot 0
       symbol 2, slot 2 is committed during slot 1 with nothing written. Slot 3's PRIORITY 0x39 and PUSCH_CFG
       0x1B are written and committed during slot 2.
     - Slot 1 keeps the 0x36 committed before the ring reset. Slot 2 runs the working registers' reset values
       (PUSCH kept in symbol 5, PUCCH and SRS dropped), and slot 3 shows that writes land again.

The case ``tests/cases/ring_reset`` is written by ``tests/cases/generate.py`` like the others. Its four slots
share one table, in which a two-layer PUSCH with PTRS on PRBs 0 to 99 meets PUCCH on PRB 0 and SRS on PRBs 96
to 99 in symbol 5, so that symbol tells 0x6, 0x9, 0x36 and 0x39 apart, and the PTRS pattern tells PUSCH_CFG 0
from 0x1B. The base's generator writes the case with the base's default (0x9) and the patched one with 0x6.
Only the fix's bench plays it, and the other cases are unchanged.

The ring reset run no longer writes 0x3F after its reset. Equal levels are still run by ``mixed`` and
``backpressure +seed=2`` (slot 2) and by ``config_split`` (slot 4). The rejected and ignored entries of ``mixed``
are still played by those two runs, but no longer under a ring reset. ``ring_reset`` grows from 34,398 to 45,864
beats (49 us of simulated time).

Failures on rtl/
~~~~~~~~~~~~~~~~

We ran the twelve runs on ``rtl/`` with the patched bench and cases. Both runs still fail first on their reads,
as before:

.. code-block:: text

   core_reset   PRIORITY in the first ring cycle after a core reset alone reads 00000009, expected the reset value 00000006
   ring_reset   PRIORITY in the first ring cycle after a ring reset alone answered 200100000009, expected 200100000006 (answered 1)

A scratch copy of the patched bench whose ``fail`` goes on after a failed check shows the new checks failing.
In ``core_reset`` 126 beats of slot 0 symbol 5 fail, and in ``ring_reset`` 300 beats of slot 2 symbol 5 (PRBs 0
to 99), where the base's 0x9 keeps PUCCH and drops PUSCH. The first of each:

.. code-block:: text

   core_reset   ERROR at 5235.254 ns, core cycle 5563: beat 4608 (slot 0 symbol 5 word 513, PRB 171): layer 0 RE 0
                differs, got 80b4b5ab278a55a20348736e2ba5322c expected 00000000000000000000000000000000; in this
                symbol the case keeps PUSCH on both layers and drops PUCCH
   ring_reset   ERROR at 28558.880 ns, core cycle 30349: beat 27027 (slot 2 symbol 5 word 0, PRB 0): layer 0 RE 0
                differs, got fc53ec7920a12012a1393f8c506d3724 expected 6b6415f6408f8c71a707f33280003309; in this
                symbol the case keeps PUSCH on both layers and drops PUCCH and SRS

The scratch copy also listed, for ``core_reset``, the held read, ``PRIORITY during core reset`` and ``after core
reset``, ``REVISION at the end`` and ``PRIORITY at the end``. For ``ring_reset`` it listed the held read,
``PRIORITY after ring reset``, 300 beats of slot 0 symbol 5, ``REVISION at the end`` and ``STAT_DROPS`` (4
against 6). Slot 3 at 0x39 passes on ``rtl/``, since no levels are equal there.

We also planted a partial fix in a scratch copy: the patched RTL with ``committed`` and ``cfg_shadow`` of the
ring node still resetting to 0x9 while the working registers reset to 0x6. Every read of ``PRIORITY`` passes
on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench before (b855ec1's patch)
     - Bench now
   * - ``core_reset``
     - passes
     - fails at beat 4608 (slot 0 symbol 5), the line above
   * - ``hopping``
     - fails at beat 0 (slot 0 symbol 0)
     - the same
   * - ``ring_reset``
     - fails at beat 4095 (slot 0 symbol 5)
     - the same, on its own case
   * - the other nine
     - not run
     - pass

The commit without a write passes on that plant, because a commit copies the working registers. No planted
fault of its own was tried for it.

Passes on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The sources were copied by ``make fix-sources`` from a clean export of 46dd7f3 with the bench changes, into
``build/fixbench_fixclean2``, and sign-off ran in the checkout with ``-D fix`` on that copy. The runs on ``rtl/``
and on the planted fault above used the same copy. The fix level's own folder (``build/udine_ulgb_fix``) did not
exist, and without ``-D fix`` the run stops at ``there is no file build/udine_ulgb_fix/design.json``. These
checks read only the sources, so the layout is not needed.

.. code-block:: text

   signoff run signoff/udine_ulgb_fix.toml --only lock,design,bench,coverage -j 4 --out build/fixbench_so \
     -D fix=build/fixbench_fixclean2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 28 s
   figures: bench_fill_cycles=828
   SIGNOFF PARTIAL udine_ulgb_fix (not signed off): 4 passed; not run: mutants, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (earlier in this record)
     - Now
   * - ``bench/runs``
     - 12 runs (at most 12)
     - 12 runs (at most 12)
   * - ``bench_fill_cycles`` (min and max)
     - 828
     - 828
   * - ``rtl_simulation_s``
     - 9.1
     - 8.1
   * - coverage, lines
     - 99.2 %
     - 99.23 % (905 of 912)
   * - coverage, branches
     - 99.3 %
     - 99.28 % (412 of 415)
   * - mutants, all
     - 27 of 30
     - 28 of 30 (93.3 %)
   * - mutants, control
     - 17 of 20
     - 17 of 20 (85 %, 1 set aside)

The simulation time moves with the machine's load (9.9 and 11.4 s in earlier runs of nearly the same sources).
The mutant check ran once on the same copy (``--only mutants -j 4 --out build/fixbench_mutants``, 196 s). Its
survivors are 4, 19, 95, 96 and 97 of the list above. Survivor 0 is now caught in ``dmrs_ptrs_one``, whose third
slot (record r08) came in between. On the sources before that slot, with these bench changes, the same check
gave 27 of 30 and 17 of 20 with all six survivors. The mutant list names ``ring_reset`` as the catching run of
one mutant and ``core_reset`` of nine.

Clock gating and SRAM edges on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fix-gating`` runs the clock gating checks (``tests/gating/run.sh``, the twelve runs and the directed
reset run) and the SRAM edge count (``tests/power/sram_edges.py --gated`` on the workload run) on the patched
copy, with the patched bench and cases. It fails when either one fails. Both scripts take the fix level's
design description now: ``run.sh`` through ``DESIGN``, with ``RTL`` as before, and ``sram_edges.py`` through
``--design`` and ``--rtl``. The runs get ``+case_dir`` when the cases are not in ``tests/cases``.

The directed gating check took the mid-traffic core reset to be the second fall of ``rst_n``. The fix's
``core_reset`` resets the core once more before any traffic, so the check judged that reset and failed on the
patched RTL (``directed_marked ... layer 0 buffer 1 flags 0000000000 at the reset``). It now takes the first
fall of ``rst_n`` after a beat has gone out. On the base it judges the same reset with the same counts (2, 240,
2 and 1 checks), the base's 13 gating runs pass, and ``tests/gating/faults.sh`` still catches all five planted
faults.

.. code-block:: text

   pass  test=workload                        P1 91728 P2 45879 (SRAMs 17 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=dmrs_ptrs_one                   P1 275184 P2 84138 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=dmrs_ptrs_two                   P1 183456 P2 49992 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=hopping                         P1 275184 P2 79659 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=mixed                           P1 275184 P2 74556 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=short_source                    P1 825552 P2 223061 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=config_split                    P1 642096 P2 182289 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=late_table                      P1 366912 P2 104328 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=backpressure,seed=1             P1 366912 P2 104328 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=core_reset                      P1 219440 P2 61459 (SRAMs 18 of 18) P3 108 resets 3 (groups to clear 36 0 5)
   pass  test=ring_reset                      P1 366912 P2 111558 (SRAMs 18 of 18) P3 72 resets 2 (groups to clear 36 0)
   pass  test=backpressure,seed=2             P1 275184 P2 74556 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=core_reset,case=reset_flags     P1 219440 P2 60099 (SRAMs 18 of 18) P3 108 resets 3 (groups to clear 36 0 8)
   13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Workload run, 18 SRAMs
     - Base (``rtl/``)
     - Fix (patched copy)
   * - clock edges
     - 46,131
     - 46,131
   * - accesses (reads and writes)
     - 45,879 (22,946 and 22,933)
     - 45,879 (22,946 and 22,933)
   * - edges without an access, all in the core's reset
     - 252
     - 252
   * - verdict
     - PASS
     - PASS

The counts are the same because the fix changes neither the gates nor the traffic of the workload run. To see
the target fail, we applied ``tests/gating/faults/p2_sram_ungated.patch`` to a copy of the patched RTL and ran
``make fix-gating FIX_GATING_RTL=<the copy>``. All 13 gating runs failed, first with ``GATING FAIL p2_sram_edge at
14.115 ns: udine_ulgb_tb.dut.u_xbar0.g_bank[0].u_ram.u_gating_sram_check: 1 clock pulses with ce 0``, the SRAM
count failed with ``FAIL 16 of 18 SRAMs see clock edges out of reset that are not accesses`` (248,091 edges for
45,879 accesses), and make stopped with an error.

Not run here: gate-level simulation of the patched bench, which needs the fix level's synthesis and layout, and
the rest of the fix level's sign-off. CI does not run ``make fix-gating`` yet.

Open
----

- The commit without a write after a ring reset alone has been seen to fail only on ``rtl/``, where the read
  before it fails too. No fault that it alone catches was planted.
- ``core_reset`` now writes nothing, so its core reset in mid-traffic (slot 1) reads and copies the unwritten
  reset value as well. No run keeps a written value that differs from the reset value across a core reset
  alone. The locked bench did not either, since ``multi`` runs the base's reset value.
- In ``core_reset`` the sources no longer offer words during the start-up reset. They do during its reset in
  slot 1, and every other run but ``ring_reset`` offers them during the start-up reset.
- A run that holds its reads names only the first held read that failed.
- Coverage and the gate-level runs of the fix ran in the fix level's sign-off (run 26b, before the new case:
  coverage 99.2% of lines and 99.3% of branches of the patched RTL, gatesim 24 of 24). Survivor 0, open in the mutant
  section, is caught since ``dmrs_ptrs_one`` gained its third slot (see the section on reset values in
  traffic). Gate-level simulation has not run on the bench with the new ``ring_reset`` case.
- The read after the core reset lands on the first ``ring_clk`` edge only while the clock period is under 1 ns,
  as in every run. A longer ``+period_ns`` moves it to the second edge.
- The bench keeps its own constants for the reset value and ``REVISION`` beside the model's register table.
  They agree through the model's self-test, not through a generated file.
- The bench's expectations were written from the fix revision's change table before ``doc/interface.rst`` gave
  the fix's values; the two agree.
