r05 Boundary indexes and the mutant survivors
=============================================

Commit 98f090b bounded three reads so that the equivalence check no longer meets an index past an array. The
descriptor engine reads its three-entry channel arrays through ``channel_index`` (3 reads as SRS), it reads
``pusch_dmrs_window[symbol]`` only for symbol 13 or below, and the drain's ``map_bits`` read gives 0 at PRB 273
and above. None of these indexes should ever be reached, and we wanted the bench to show that. We also wanted
better answers for the five mutants that r03 left as survivors.

Checks inside the RTL
---------------------

The first attempt put checkers into the sign-off bench, attached by ``bind`` to the RTL modules. Bench, coverage
and mutants passed, but the design check refused the bench (``signoff run ... --out build/verif/so_all``):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 28 s
     fail bench/inside: 5 places where the bench reaches inside the design: tb/ulgb_tb_checks.sv:236 bind
          ulgb_desc_engine, tb/ulgb_tb_checks.sv:248 bind ulgb_drain, ...

The checkers therefore stay in ``tb/ulgb_tb_checks.sv`` outside ``design.json``, and ``tests/internal_checks.sh``
builds the bench with them in Verilator and runs all twelve runs of ``design.json``. A run passes when it ends
with ``BENCH PASS``, then ``CHECKS PASS``, and prints no error. CI runs it. The sign-off bench itself is
unchanged. The checkers also run in the four-state simulator, where ``short_source`` and ``workload`` passed with
``CHECKS PASS``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fires when
     - Reached in
   * - channel read
     - ``channel`` is 3 in ADD, WRAP, CHECK or DROP, the states whose results use the channel-indexed reads
     - channel 2 with SRS allocated in CHECK: ``hopping`` must reach it (1 time), ``short_source`` 14 times
   * - DMRS window read
     - ``symbol`` is above 13 in OVERLAP, or at any time after reset
     - symbol 13 with PUSCH allocated: ``workload`` must reach it (1 time)
   * - PRB map read
     - a drain request reads ``map_rd_prb`` above 272
     - a written PRB 272 on both layers and both buffers: ``workload`` must reach all four (21 times each)

Note that ``channel`` does hold 3 in most cycles, unlike what the comment in commit 98f090b says. It counts on
to 3 after the last CHECK and the last DROP, and it keeps that value in OVERLAP, KEEP, READY and WAIT, and in the
first SCAN cycle (a scratch count in ``hopping`` gave 21,036 cycles in READY). The channel-indexed reads are
used only in ADD, WRAP, CHECK and DROP, where it never exceeds 2, so the change is still right. In no run is
symbol 13 a DMRS symbol, so the window's last bit is only ever read as 0.

Each check was seen to fail once. A scratch module, never committed, forced the internal signal for one cycle
through ``EXTRA_SOURCES``, and the run stopped on the check's error:

.. code-block:: text

   FAIL  test=hopping,selftest=1   ... descriptor engine reads its channel arrays at channel 3
   FAIL  test=hopping,selftest=2   ... descriptor engine reads the DMRS window at symbol 14
   FAIL  test=hopping,selftest=3   ... drain reads the PRB map at PRB 273

The reach checks failed when a run got another case: ``+test=hopping +case=workload`` gave "the range check
never reached SRS, channel 2", ``+test=workload +case=dmrs_ptrs_one`` gave "PUSCH never reached symbol 13", and
``+test=workload +case=dmrs_ptrs_two`` gave "drain never read a written PRB 272" for each layer and buffer.

Survivors
---------

The mutant draw after the RTL change left the same five survivors under the same numbers.

Mutant 4 (PUCCH framing ``align`` loses its reset) is now proved to change no output. ``tests/formal/pucch_align.sby``
has two proofs (abc pdr, each under 2 seconds). The descriptor engine's first command after any reset is symbol
0. Given that at the word mapper's inputs, no framing owes a word before a start of slot has set ``align``.
Because ``align`` is read only while words are owed, its reset value is never used. The two proofs meet at the
PUCCH mapper, which passes the command through unchanged, and both sides share the core reset (read from
``udine_ulgb.sv``). The internal checks also
assert this in all five framings over all runs. Both proofs failed on planted faults in a copy of the RTL: a
descriptor engine that starts each slot at symbol 1 (bounded check, counterexample at step 19) and a word mapper
that takes symbol 1 as its start of slot (step 2).

Mutant 96 (SRS unwind started outside the run state) is proved too. ``tests/formal/word_mapper_unwind.sby``
proves that the word mapper raises a framing error only in the run state, from any start, with the first cycle
in reset and the inputs free. The mutant only drops the run-state term of that unwind condition, so it changes
nothing. The proof failed (step 6) on a copy whose framing could start outside the idle state. A scratch miter
of the original and the mutant word mapper, started from zeros, also passed, and failed with the unwind gated by
the abort state instead.

Mutant 97 (pusch1 clears its answered flag in every idle cycle) changes the design's internal state. In
``short_source`` an abort meets an idle layer 1 twice. Its reason is still our judgement, and the bench now checks
the premises of that judgement. In the mutant, layer 1 then answers done a second time, once neither layer
unwinds and its own write port is drained. The internal checks assert that at such an abort layer 0 is running
its symbol and layer 1's port is drained, and that it stays drained while aborting. Layer 0 then answers done only
when neither layer unwinds, its port is drained and the reference stream is through. That is never earlier than
the mutant's layer 1, so the second done lands in the same symbol's done set, which already holds layer 1, and the
mutant's longer abort ends before the next command. Both premise checks were seen to fail under a force.

Mutant 98 (pusch0's answered flag ignores an abort while aborting) differs only when an abort arrives while the
mapper aborts. The internal checks assert that this never happens, on both layers, and it did not in any of the
twelve runs. It was seen to fail with ``pusch_abort`` held for three more cycles. We also tried a scratch formal
harness of both PUSCH mappers, the reference share and the symbol control, with the descriptor engine's command
rules assumed. Bounded checking found no counterexample in steps 0 to 20 (5 minutes), and abc pdr had not
finished after 10 minutes, so this was still a judgement backed by the bench.

Mutant 98 is now proved to change no output. ``tests/formal/pusch_abort.sby`` shows by k-induction that no PUSCH
abort arrives while either mapper is aborting. ``pusch_abort`` is the registered framing error of either layer or
of the reference share, and a framing can raise one only while it is active and no abort is under way, so the
proof comes down to keeping commands and active framings away from an aborting mapper. The ``group`` task holds
both mappers, the reference share and the symbol control, with the other mappers, the drain, the input streams
and the crossbar grants left free and the data outputs open. Two side tasks feed it, and the group assumes only
what they prove. ``command_rule`` proves with abc pdr on the descriptor engine, SRAM contents free, that a command
follows a cycle out of reset in which the symbol control offered the buffer that it names. ``layer0`` and
``layer1`` prove eleven lemmas on one mapper with every input free, chiefly that an active stream framing means a
running mapper. For a kept symbol that rests on the stream bringing at most three REs more than the grid words
take, and this is the step that the earlier harness lacked. The group adds seven invariants of its own and four
of the reference share. The first cycle is in reset and ``rst_n`` is free afterwards, as in the other two proofs.

The four tasks pass in 28 seconds with ``sby -j 4``. Plain k-induction on the group without the added
invariants was still undecided at depth 20, and abc pdr on the group did not finish in 6 minutes. The proof
failed on planted faults in a copy of the RTL: a reference framing that ignores the group abort (group task,
step 5, with the abort check itself failing at the same step), a symbol control that offers a buffer while one
is filling (step 4; step 8 for the abort check alone, with the invariants turned off), and a mapper word count
one too high (both mapper tasks, step 2). The first was run again on the committed files (``sby`` exit code 2,
group task failed at step 5). A cover run under the group's assumptions reached a reference error, an abort,
both layers done after it, and a second command and abort, so the assumptions leave the abort reachable.

One weakness stays. The group harness repeats the wiring of ``udine_ulgb.sv`` around these four blocks instead of
reading it, so a later change of that wiring would not reach the proof.

Mutant 97 is proved too. The sign-off draw names it as ``rtl/ulgb_pusch_mapper.sv:383``, the condition of ``if
(sym_cmd_valid)`` stuck at 1 in the logic of ``u_pusch1_mapper.answered``, so layer 1 clears its answered flag in
every idle cycle. ``tests/formal/pusch_answered.sby`` builds the PUSCH group twice, the second time with layer 1
taken from ``tests/formal/pusch_answered_mapper.sv``, a copy of the mapper with that line in. Both copies share
every input and start from equal registers, and k-induction shows that every output that leaves the group in
``udine_ulgb.sv`` is equal in every cycle: the symbol control's issue and drain signals, the three streams'
``in_ready``, both mappers' write and map ports, and the framing events. The key invariant is that the changed
layer 1 differs only in its answer. It stays in its abort no longer than layer 0 and answers done only while the
symbol's done set already holds it. The proof assumes only the command rule and the mapper lemmas that
``pusch_abort.sby`` proves, the latter on the three unchanged mappers, and repeats the group invariants of that
proof as assertions. It passes in 45 seconds with ``sby -j 4``.

Because the mutant is a copy, ``tests/formal/pusch_answered_copy.ys`` proves by equivalence induction that the
copy with its mutant line turned off (``UNCHANGED`` defined) equals the RTL mapper, in 3 seconds, so a later change
of the mapper fails that step until the copy follows it. Without ``UNCHANGED`` it fails on the one register that
differs (``answered``). The group proof failed at step 2, on the register-equality invariant, with layer 0's
answered flag cleared in idle as well. A bounded search on the output assertion alone, with the invariants off,
had found no difference by step 5 when it was stopped, so no planted fault has been shown to fail the output
assertion itself. The harness repeats the top level's wiring, as in the abort proof.

Mutant 18 keeps its reason. Bits 63:54 of a descriptor entry are ignored by the specification, so no output
depends on them.

Sign-off run
------------

``signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants --out build/verif/so_all`` at
commit 2c71ac0, whose RTL is that of 98f090b, took 5 minutes 24 seconds and passed all five groups:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 321 s
   figures: bench_fill_cycles=828

The twelve runs took 8.2 seconds of simulation together, and ``FIGURE fill_cycles`` is 828 in the workload run.
Coverage is 99.2% of lines (899 of 906) and 99.3% of branches (411 of 414). The same five mutants survive,
because the sign-off bench did not change. ``tests/internal_checks.sh`` passed all twelve runs on the same commit.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - r03 (before 98f090b)
     - 98f090b, checkers in the bench
     - This run
     - Needed
   * - over all modules
     - 28 of 30 (93%)
     - 28 of 30 (93%)
     - 28 of 30 (93%)
     - 26 of 30
   * - control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 14 of 20

The sign-off tool still counts 4, 96, 97 and 98 as survivors, because its own proof runs on the whole design and
times out. The module-level proofs above answer them, and the scores do not count that. Still
judged by reading is mutant 18 (ignored bits). Mutants 97 and 98 are answered by the proofs above, added after
this sign-off run. The bench was not run on netlists here.
