r09 Resynchronization, reset edges and the shadow's reset
=========================================================

Commit b0c11a1 mended three faults of the RTL of faba37d. A stale start of slot was judged only at the stream's
next owed word, up to 16 slots later, where its 4-bit number could read as a later slot or as the current one.
Every input ``tready``, ``ifft_tvalid`` and ``ring_out_valid`` fell only at the clock edge after its reset was
asserted. And ``cfg_shadow`` had a reset, so a ring reset that reached the shadow but not ``cfg_req`` at the edge
that raises the request handed reset values to the core. This record gives the tests that we added for each fault
and their results on both RTL versions.

Model and cases
---------------

The model now discards, at the start of every slot and on every stream, the words at the head that are not a
start of slot and the starts of an older slot, up to the first current or later start. It used to do so only when
a stream owed its first word of the slot. A source must keep within the window of slots, so each stream word
carries the table at whose first IFFT beat the source may send it (``Word.release``), and the model does not
discard words that the source has not sent yet. The generator derives these holds from the slot sequence, a lost
table included, and writes them to ``window.hex`` in every case folder. The bench holds each source to them.
``run()`` also takes a core reset ahead of a table, with the word at which each stream then stands, and the
generator checks that the slots after the reset of ``reset_stale`` come out as in the run without it.

No stream of the existing cases stands idle with an older start at its head, so their vectors did not change. Six
self-tests were added to ``tests/test_model.py`` (20 pass). Without the holds, a run of ``lost_table_10`` on
b0c11a1 stops with ``no progress: no ifft beat for 30000 cycles, next expected beat 124488 (slot 10 symbol 12
word 0, PRB 0)``, because the block drops the SRS start of slot 11 as older when it arrives during slot 2. The
window is therefore a rule that the sources must keep.

.. list-table::
   :header-rows: 1

   * - Case
     - Slots
     - What happens
   * - ``lost_table_10``
     - 13, slot numbers 3 to 15
     - PUSCH on PRBs 0 to 19 in every slot, SRS on PRBs 100 to 107 in symbols 12 and 13 of slots 1 and 11. Slot
       1's header has a slot field one above its ``tuser[4:1]``, so the table is discarded and counted, while the
       sources send its words.
   * - ``lost_table_16``
     - 19, slot numbers 5 to 7 after the wrap
     - As above, with SRS in slots 1 and 17, whose starts of slot both carry 6.
   * - ``lost_table_pusch1``
     - 13
     - Two-layer PUSCH in slots 1 and 11, one layer in the others, slot 1 lost, so ``pusch1_`` stands idle with
       a stale start for nine slots.
   * - ``unexpected_start``
     - 4
     - A start numbered nine slots ahead inside SRS symbol 12 of slot 0, SRS again in slot 2.
   * - ``reset_stale``
     - 13
     - The tables of ``lost_table_10`` with none lost, for a core reset in SRS slot 1.

Every case runs PRIORITY 0x06 and PUSCH_CFG 0, which rank PUSCH above PUCCH above SRS on every revision.

Runs
----

The bench takes twelve runs at most in ``design.json``, and it has twelve, so the new runs are kept out of it.
``make bench-faults`` (``tests/bench_faults.sh``) builds the bench at ``FIFO_DEPTH`` 4 and 12 with
``tb/ulgb_tb_shadow_reset.sv`` added and runs the 14 runs below on RTL (18 since :doc:`r10_reset_stale_starts`).
It fails when any run fails, and ``make ci`` calls it, as well as ``make fix-bench-faults``, which runs the same
runs with the fix revision's patched bench on its patched RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``+test=resync +case=NAME``
     - the case's tables and streams
     - every IFFT beat against the model, and the status registers at the end
   * - ``+test=resync_reset``
     - ``reset_stale`` with ``rst_n`` low for 20 cycles in symbol 5 of slot 1 and table 3 held until then. The
       SRS source holds slot 1's words until 4 cycles after the reset.
     - every beat from slot 3 on
   * - ``+test=reset_edges +reset_offset_ps=N``
     - ``multi`` at full rate. ``rst_n`` falls N ps after a ``clk`` edge in a cycle where ``pusch0_tready`` and
       ``ifft_tvalid`` are high, and ``ring_rst_n`` falls 3,333 ps after a ``ring_clk`` edge during eight reads
       on consecutive ring cycles.
     - every ``tready`` and ``ifft_tvalid`` 5 ps after the fall of ``rst_n``, ``ring_out_valid`` 5 ps after the
       fall of ``ring_rst_n``, and all of them 50 ps after both resets fall at power-up, before any clock edge
   * - ``+test=shadow_reset``
     - ``config_split``, whose commit for slot 2 is a bare COMMIT write. Once ``cfg_setup`` is 1, ``ring_rst_n``
       falls 4 ns before the next ``ring_clk`` edge and ``u_ring_node.cfg_req`` is forced to 1 at that edge and
       released at the falling edge after it.
     - every beat of slot 2 against the model with the committed PRIORITY 0x39 and PUSCH_CFG 0x1B

The reset edge runs at 100 and 450 ps start the simulator's flops at all ones (``+verilator+rand+reset+1``).
With its default start at zeros the power-up check cannot fail, and at 800 ps it passes on faba37d.

Results
-------

``make bench-faults`` on both RTL versions, with ``RTL=`` pointing at a copy of faba37d's ``rtl/`` for the
first column. Times are wall clock per run on RTL, and the target took 46 s with both builds.

.. list-table::
   :header-rows: 1

   * - Run
     - faba37d
     - b0c11a1
   * - ``resync`` ``lost_table_10``, depth 4 and 12
     - FAIL, ``beat 124788 (slot 10 symbol 12 word 300, PRB 100): layer 0 RE 0 differs, got 0000...`` (SRS stopped
       by a later slot at alignment)
     - pass, 137,592 beats, 1.8 and 2.4 s
   * - ``resync`` ``lost_table_16``, depth 4 and 12
     - FAIL, ``beat 193584 (slot 16 symbol 12 word 300, PRB 100): ... got 6430ea08... expected 772ca1bc...``
       (the lost slot's SRS words written)
     - pass, 206,388 beats, 2.7 and 3.2 s
   * - ``resync`` ``lost_table_pusch1``, depth 4 and 12
     - FAIL, ``beat 114660 (slot 10 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 0000...`` (PUSCH group
       stopped)
     - pass, 137,592 beats, 2.1 and 2.0 s
   * - ``resync`` ``unexpected_start``, depth 4 and 12
     - FAIL, ``beat 33060 (slot 2 symbol 12 word 300, PRB 100): layer 0 RE 0 differs, got 0000...``
     - pass, 45,864 beats, 0.6 and 0.9 s
   * - ``resync_reset``, depth 4 and 12
     - FAIL, ``beat 136254 (slot 11 symbol 12 word 300, PRB 100): layer 0 RE 0 differs, got 0000...``
     - pass, 130,622 beats, 1.7 and 1.9 s
   * - ``reset_edges`` 100 ps, depth 4, all ones
     - FAIL, 3 of 3: power-up ``11111111``, core ``1100001 before and 1100001 5 ps after``, ring ``1 before and 1
       5 ps after``
     - pass, power-up ``00000000``, core ``1100001`` then ``0000000``, ring ``1`` then ``0``, 0.5 s
   * - ``reset_edges`` 800 ps, depth 4
     - FAIL, 2 of 3: core ``1100001`` then ``1100001``, ring ``1`` then ``1`` (power-up passes from zeros)
     - pass, 0.5 s
   * - ``reset_edges`` 450 ps, depth 12, all ones
     - FAIL, 3 of 3: power-up ``11111111``, core ``1101001`` then ``1101001``, ring ``1`` then ``1``
     - pass, 0.5 s
   * - ``shadow_reset``, depth 4
     - FAIL, ``beat 23052 (slot 2 symbol 0 word 120, PRB 40): layer 0 RE 0 differs, got 0000...``, and the run
       prints ``shadow 37d loaded, after the reset edge shadow 300 and cfg_req 1``
     - pass, ``shadow 37d`` kept, 0.5 s

The vectors of the existing cases, the twelve runs of ``design.json`` with the internal checks, the
``map_groups`` run, the gating checks (13 of 13) and the SRAM edge count still pass, and so does
``make fix-function`` (design 14 of 14, bench 16 of 16) with the model and bench patches written again. On the
base, ``signoff run signoff/udine_ulgb.toml --only design,bench`` passes design 14 of 14 and bench 16 of 16 with
the changed bench.

What is not covered
-------------------

- The new runs are not in ``design.json``, so sign-off runs none of them on netlists, and coverage and mutants
  do not count them. ``shadow_reset`` reaches inside the ring node and must stay on RTL.
- At the fall of ``rst_n`` only ``pusch0_tready``, ``desc_tready`` and ``ifft_tvalid`` (and ``pucch_tready`` at
  450 ps) were high. The other ``tready`` outputs were already low, so the check sees them low but not falling.
  They come from the same FIFO module.
- The reset edge checks are zero-delay RTL checks at 5 ps. The power-up check needs the all-ones start, and it
  relies on the bench's fall of both resets at 0.1 ns, since a reset held low from time 0 gives the synchronizer
  no falling edge in event-driven simulation.
- ``shadow_reset`` models one split of the reset net, the shadow reached and ``cfg_req`` missed, at one commit.
- There is no stale start on ``ref_`` or ``pucch_``. The holds of ``window.hex`` come from the same rule as the
  model's, so the bench and the model agree by construction. Where slot ``n - 7`` has no table (a lost slot), the
  source waits for the first later slot that has one.
