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

Open
----

- Two parts of the former directed runs are not kept. After a core reset alone, the core copies whatever the
  shadow holds, which in ``core_reset`` is the first commit's 0x6, so no slot runs on the reset value copied after
  a core reset alone. After the ring reset alone, ``ring_reset`` commits 0x3F with a write, so no commit without a
  write brings the shadow's reset value to the core. The shadow's reset value reaches traffic after resets of
  both domains, in ``hopping``'s slot 0 and in ``ring_reset``'s slot 0.
- The reset value is read after a core reset alone only before traffic. The core reset in mid-traffic (slot 1)
  reads a written value, as in the locked bench.
- In ``core_reset`` the sources no longer offer words during the start-up reset. They do during its reset in
  slot 1, and every other run but ``ring_reset`` offers them during the start-up reset.
- A run that holds its reads names only the first held read that failed.
- Coverage and the gate-level runs of the fix ran in the fix level's sign-off (run 26b, before the new case:
  coverage 99.2% of lines and 99.3% of branches of the patched RTL, gatesim 24 of 24). Survivor 0 stays open
  (see the mutant section). No partial fix (the reset value in the working register but not in the shadow, say)
  was planted as a fault.
- The read after the core reset lands on the first ``ring_clk`` edge only while the clock period is under 1 ns,
  as in every run. A longer ``+period_ns`` moves it to the second edge.
- The bench keeps its own constants for the reset value and ``REVISION`` beside the model's register table.
  They agree through the model's self-test, not through a generated file.
- The bench's expectations were written from the fix revision's change table before ``doc/interface.rst`` gave
  the fix's values; the two agree.
