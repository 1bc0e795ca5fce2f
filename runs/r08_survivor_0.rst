r08 Survivor 0 of the sign-off draw, the flag of PRB 188
========================================================

Record r07 answered survivor 0 with the case ``map_groups``, aimed at the flag of PRB 180, and f01 found that the
sign-off's own mutant 0 passes that case. Here we trace the drawn term from the mutant netlist, give it a slot in
a case that the sign-off bench runs, and run the mutant check again on the base and on the fix revision.

The drawn term
--------------

The draw names ``rtl/ulgb_prb_map.sv:66`` only, and the loop there is unrolled over layer, buffer, PRB and writer.
The mutant netlist of ``signoff run signoff/udine_ulgb.toml --only design,bench,mutants`` at b855ec1 has one gate
on bit 0 of the mutant select, and these lines (comments added) lead from it to the flag:

.. code-block:: text

   assign _03038_ = _03231_ ^ _03205_[0];                          // the inversion
   assign _03231_ = _00801_ || _06919_;
   assign _00801_ = _06559_ & _06479_;                              // writer 0's term
   assign _06559_ = $signed(_09162_[3:0]) == $signed(3'h4);
   assign _06477_ = $signed(_09162_[8:4]) == $signed(5'h0b);
   assign _06918_ = $signed(_09112_[8:4]) == $signed(5'h0b);       // writer 1, high part 11
   assign _06917_ = _06916_ && _09111_;                             // buffer 1
   assign _06996_ = $signed(_09112_[3:0]) == $signed(3'h4);        // writer 1, low part
   assign _00799_ = _06996_ ? _03038_ : _00801_;
   assign _00797_ = _07424_ ? _03235_ : _00799_;                    // writer 2's term
   assign _04223_ = ~ { _00775_, _00783_, _00789_, _00797_, ... };  // bit 28 of 32

``_09112_`` and ``_09162_`` are the held PRB numbers of two map ports (each is decremented when its writer
unwinds), and ``_09111_`` is the buffer bit of the first. The register that ``_04223_`` feeds is clocked by
``u_prb_map.g_layer[0].g_buffer[1].g_group[5].u_group_gate``, which is layer 0, buffer 1 and PRBs 160 to 191.

The low part is not 4. Both sides of the compare are signed, so ``3'h4`` is sign-extended to the 4 bits of the
PRB number and reads as ``4'b1100``, which is 12. The term is therefore PRB 11 x 16 + 12 = 188, and that is bit 28
of its group. Record r07 read the constant as 4 and aimed at PRB 180, which is why ``map_groups`` missed it.

The chain starts with the bare product of writer 0 (``_00801_``), then writer 1 is inverted, then writer 2 is
ORed in, so the mutated writer is writer 1, the PUCCH mapper. In the mutant the unset of that flag is

.. code-block:: text

   prb_low[1][12] ? !(unset_writer0 || unmark_high[1][1][11]) : unset_writer0

.. list-table::
   :header-rows: 1

   * - Flag
     - Layer
     - Buffer
     - Group register
     - Mutated writer
     - Condition
   * - PRB 188 (high part 11, low part 12)
     - 0
     - 1
     - group 5 (PRBs 160 to 191), bit 28
     - 1 (PUCCH)
     - PUCCH's held PRB number ends in ``1100``

The map port holds its PRB number between marks. So while PUCCH last marked a PRB ending in 12 (12, 28, ..., 268)
and no writer unmarks PRB 188, the flag of PRB 188 in layer 0 and buffer 1 is cleared at every edge of its group
clock in which no writer sets it. A layer-0 writer that marks PRB 188 and then another PRB of 160 to 191 in a
buffer 1 symbol loses it, and the drain sends zeros for PRB 188. An unmark of PRB 188 by pusch0 or PUCCH under the
same condition is also lost.

Five throwaway cases, run in a scratch folder with the mutant bench of that sign-off run
(``+test=dmrs_ptrs_one +case=NAME +signoff_mutant=0``), confirm the writer and the low part. Each has a two-layer
PUSCH over PRB 188 in all 14 symbols and one other writer:

.. list-table::
   :header-rows: 1

   * - Other writer
     - RTL
     - Mutant 0
   * - PUCCH on PRB 12
     - pass
     - fail, slot 0 symbol 1 PRB 188
   * - PUCCH on PRB 28
     - pass
     - fail, slot 0 symbol 1 PRB 188
   * - PUCCH on PRBs 186 to 188
     - pass
     - fail, slot 0 symbol 1 PRB 188
   * - PUCCH on PRB 4
     - pass
     - pass
   * - SRS on PRB 12
     - pass
     - pass

The case
--------

The sign-off bench holds twelve runs, and the testbench picks each run's case by the test name, so the term needs
a slot in a case that one of those runs plays. ``dmrs_ptrs_one`` is played by ``+test=dmrs_ptrs_one`` alone and
has no special handling in the bench. It now has a third slot (slot number 4, PUSCH_CFG 0 as before): a
two-layer PUSCH with PTRS on PRBs 176 to 191 in all 14 symbols, DMRS in symbols 2 and 9, and PUCCH on PRB 12 in
every symbol. PUCCH and PUSCH do not overlap, so no channel is dropped at any priority. ``generate.py`` writes the
case, and the first two slots' words, descriptors and beats are the same as before.

.. code-block:: text

   RTL         pass  test=dmrs_ptrs_one   34398 beats checked, 38479 core cycles
   mutant 0    BENCH FAIL test=dmrs_ptrs_one case=dmrs_ptrs_one: beat 24315 (slot 2 symbol 1 word 564,
               PRB 188): layer 0 RE 0 differs, got 00000000000000000000000000000000
               expected 073a24449ea9128bad18e6ca0bf9ea70

The case was committed in dcafa43.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b855ec1)
     - After (dcafa43)
   * - Mutants, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Mutants of the fix revision, all
     - 27 of 30 (f01)
     - 28 of 30 (93.3%)
   * - Mutants of the fix revision, control
     - 17 of 20 (f01)
     - 17 of 20 (85%)
   * - ``fill_cycles`` (at most 850)
     - 828
     - 828
   * - ``dmrs_ptrs_one`` core cycles
     - 26,948
     - 38,479
   * - Simulation of the twelve runs (wall time, with other jobs on the machine)
     - 7.4 s
     - 6.9 s

The base figures come from ``signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants``,
which passed all five groups with coverage at 99.2% of lines and 99.3% of branches:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 223 s
   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   0,all,caught,test=dmrs_ptrs_one,"rtl/ulgb_prb_map.sv:66: ..."

The survivors left are 4, 19, 95, 96 and 97, which r07 answers with proofs outside the sign-off bench. All twelve
runs passed ``tests/internal_checks.sh``, and ``+test=dmrs_ptrs_one`` passed ``tests/gating/run.sh``. The model's
self-test passed, and a run of ``generate.py`` over a clean copy left every case as committed.

The fix revision
----------------

The fix level takes its cases from its copy of ``tests/cases``. Because ``eco/fix/model.patch`` changes
``generate.py``, the copy's cases are written again by the patched generator, and ``eco/fix/design_json.py``
points every run at the copy. The new slot therefore reaches the fix level with no change in ``eco/fix``, as long
as the model patch still applies. It does, with no fuzz and an offset of 9 lines. The fix level's check was run
on a copy built the same way in a scratch folder (``-D fix=...``), with the bench patch as committed at b855ec1:

.. code-block:: text

   signoff run signoff/udine_ulgb_fix.toml -D fix=<copy> --only design,bench,mutants
   PASS  mutants      2 of 2 items passed, 226 s
   0,all,caught,"test=dmrs_ptrs_one,case_dir=cases",...
   BENCH FAIL ... beat 24315 (slot 2 symbol 1 word 564, PRB 188): layer 0 RE 0 differs, ...; in this symbol the
   case keeps PUSCH on both layers and PUCCH

Design, bench and mutants need no layout, so the check ran without the fix revision's database.

Not checked
-----------

- The gate-level runs and the fix level's coverage were not run on the new slot.
- Only ``+test=dmrs_ptrs_one`` was run under the gating checks, since the other cases did not change.
- The fix level ran with the committed bench patch. A later bench patch must still pass ``dmrs_ptrs_one`` with
  its third slot.
- ``map_groups`` still aims at PRB 180. It stays outside the sign-off bench and still runs as its own CI step.
