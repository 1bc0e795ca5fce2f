r07 Mutant survivors of the release 1.2 draw
============================================

The sign-off command draws its mutants from the RTL, so the clock gating of commit 407345f gave a new draw. The
run ``signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`` on that RTL passed all five
groups and left six survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 268 s
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Four of them are release 1.1's survivors under new numbers, with the same change at the same line. One is release
1.1's ignored descriptor bit at a moved line, and one is new.

.. list-table::
   :header-rows: 1

   * - Release 1.2
     - Release 1.1
     - Change
     - Covered by
   * - 0 (all)
     - none
     - ``rtl/ulgb_prb_map.sv:66``, the unset term of one PRB flag inverted
     - new case ``map_groups`` (``+test=mixed +case=map_groups``), which fails on the mutant
   * - 4 (all)
     - 4
     - ``rtl/ulgb_stream_frame.sv:57``, PUCCH framing ``align`` loses its reset
     - ``tests/formal/pucch_align.sby``, passes on the new RTL after the fix below
   * - 19 (all)
     - 18
     - ``rtl/ulgb_desc_ram.sv:23`` (line 15 before the gate was added), bit 59 of table 1's write data stuck at 1
     - new proof ``tests/formal/desc_ignored_bits.ys``, equivalent mutant
   * - 95 (control)
     - 96
     - ``rtl/ulgb_word_mapper.sv:142``, SRS unwind without the run-state term
     - ``tests/formal/word_mapper_unwind.sby``, passes
   * - 96 (control)
     - 97
     - ``rtl/ulgb_pusch_mapper.sv:383``, pusch1 clears its answered flag in every idle cycle
     - ``tests/formal/pusch_answered.sby`` and ``pusch_answered_copy.ys``, pass
   * - 97 (control)
     - 98
     - ``rtl/ulgb_pusch_mapper.sv:378``, pusch0's answered flag ignores an abort while aborting
     - ``tests/formal/pusch_abort.sby``, passes on the new RTL after the fix below

The sign-off command still counts all six as survivors, since its bench is the twelve runs of ``design.json`` and
its own proof times out. The scores above pass without them.

Earlier proofs on the new RTL
-----------------------------

The mapper files, the word mapper, the stream framing and the PUSCH group's wiring in ``udine_ulgb.sv`` did not
change in 407345f, so the reasons of r05 still hold for 4, 95, 96 and 97. The proofs were run again from the
repository root with their output under a scratch folder:

.. code-block:: text

   word_mapper_unwind   sby -f tests/formal/word_mapper_unwind.sby           exit 0    2 s
   pucch_align          sby -f tests/formal/pucch_align.sby                  exit 16   1 s
   pusch_abort          sby -j 4 -f tests/formal/pusch_abort.sby             exit 16  33 s
   pusch_answered_copy  yosys -q tests/formal/pusch_answered_copy.ys         exit 0    6 s
   pusch_answered       sby -j 4 -f tests/formal/pusch_answered.sby          exit 0   83 s

``pusch_answered`` took 45 seconds in r05 and ran here beside other jobs. Two proofs failed to elaborate, so
CI's formal steps for them failed from 407345f on:

.. code-block:: text

   ulgb_desc_ram.sv:15:3: error: unknown module 'ulgb_clock_gate'
   SBY [pucch_align_first_command] DONE (ERROR, rc=16)
   SBY [pusch_abort_command_rule] DONE (ERROR, rc=16)

Both tasks read the descriptor engine with empty tables, whose read data is free. The wrapper now instantiates
the clock gate, so the two tasks read ``rtl/ulgb_clock_gate.sv`` too, and an empty gate cell stands beside the
empty tables (commit 2a7451e). The gate only clocks the table, so the proofs are as general as before. Both then
passed, ``pucch_align`` in 3 seconds and ``pusch_abort`` in 29. The planted faults of r05 were not run again on
the changed files.

Survivor 0, PRB map unset
-------------------------

The draw names the source line only. The sign-off's mutant netlist shows which of the unrolled terms it is: the
second of the three layer-0 writers (``map_*[1]``, the PUCCH mapper), for PRB 180 (high part 11, low part 4) in
buffer 1. In the mutant the unset of that flag is ``!(unset || unmark_high[1][1][11])`` whenever the PUCCH map
port's PRB number ends in 4. The port holds that number between marks, so when PUCCH last marked a PRB ending in
4 and does not unmark PRB 180, the flag of PRB 180 in buffer 1 is cleared at every edge of its group's clock.
PUCCH unmarking PRB 180 in buffer 1 is also lost.

Before 407345f every flag loaded at every edge. Now flags 160 to 191 of a layer and buffer load only when a
writer of that layer marks or unmarks one of them, or the drain clears the buffer, so the wrong unset needs a
layer-0 writer to mark PRB 180 and then another PRB of that group in buffer 1 while PUCCH's number ends in 4.
No case had that. A copy of ``rtl/`` with the mutation passed all 13 runs of ``tests/gating/run.sh`` (the twelve
runs with internal and gating checks, and the reset run).

The case ``map_groups`` has three slots. In each, one layer-0 writer marks only PRB 4 in all 14 symbols, so its
held number ends in 4, and another marks PRBs 176 to 190 (one-layer PUSCH) or 178 to 183 (PUCCH). PUCCH holds
PRB 4 in slot 0, PUSCH in slot 1 and SRS in slot 2, so the case also meets the same inversion on writer 0 or 2.
It passes on the RTL and fails on the mutant at the first buffer 1 symbol of the slot whose holder is the
mutated writer:

.. code-block:: text

   RTL            pass  test=mixed,case=map_groups   34398 beats checked, 37692 core cycles
   writer 1 (the drawn mutant)
                  BENCH FAIL ... beat 1359 (slot 0 symbol 1 word 540, PRB 180): layer 0 RE 0 differs,
                  got 00000000000000000000000000000000 expected 066007927a9c0163a0e0bd86d4551408
   writer 0       BENCH FAIL ... beat 12825 (slot 1 symbol 1 word 540, PRB 180): layer 0 RE 0 differs
   writer 2       BENCH FAIL ... beat 24291 (slot 2 symbol 1 word 540, PRB 180): layer 0 RE 0 differs

The mutant copies were run with ``RTL=<copy> tests/gating/run.sh "+test=mixed +case=map_groups"``, and the RTL
with ``tests/internal_checks.sh "+test=mixed +case=map_groups"`` (29 s with the build). ``generate.py`` left
every other case byte for byte as before. The case is not in the sign-off bench, which holds at most twelve runs,
so the sign-off tool will go on counting this survivor.

Survivor 19, ignored descriptor bit
-----------------------------------

Release 1.1 judged this mutant by reading: bits 63:54 of a descriptor entry are ignored by the interface
specification, so no output depends on them. The engine reads ``entry`` bits 53:0 only. It is now proved.
``tests/formal/desc_ignored_bits.ys`` takes the descriptor engine twice with both SRAMs turned into ports
(``expose -evert``), ties read bits 63:54 of both tables to 0 in the second copy, and proves the two equal
with ``equiv_simple`` and ``equiv_induct`` (760 equivalence points, the SRAM pins among them, 1 second):

.. code-block:: text

   Found 760 $equiv cells in equiv:
     Of those cells 760 are proven and 0 are unproven.
     Equivalence successfully proven!

A table stores bit 59 of ``wd_in`` in bit 59 of the entry and returns it on bit 59 of ``rd_out``, and no other
pin depends on the data, so the mutant changes table 1's read bit 59 alone, which the proof shows no register or
output reads. The step from the write pin to the read bit is taken from the memory's behaviour, not proved.

The proof failed on a copy of the RTL whose engine takes the PTRS enable from ``entry[59]`` instead of
``entry[53]``:

.. code-block:: text

   ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
   Unproven $equiv ... \pusch_ptrs_enable_gold \pusch_ptrs_enable_gate

A first attempt that compared the engine with the stuck bit against the RTL engine with both memories modelled
did not finish. By name matching it either assumed the differing write pin equal or, with every memory bit split
into its own net, had not finished after 25 minutes.

CI
--

Two steps would run the new checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - ``map_groups_case``
     - ``env OUT="$OUT/map_groups" bash tests/internal_checks.sh "+test=mixed +case=map_groups"``
     - 29 s, most of it the build
   * - ``formal_desc_ignored_bits``
     - ``yosys -q -l "$OUT/desc_ignored_bits.yosys.log" tests/formal/desc_ignored_bits.ys``
     - 1 s

Not done here: the mutant check was not run again, since the draw takes no account of cases outside
``design.json``, and the bench was not run on netlists.
