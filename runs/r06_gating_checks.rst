r06 Clock gating checks
=======================

Release 1.2 puts the SRAMs, the bank input and capture registers, the PRB map flags and the input FIFO entries
behind clock gates (commit 407345f). The locked bench compares every beat with the model, but it cannot see an
SRAM clocked at an idle edge, and it starts every flop at zero in Verilator, so a gate that stays shut in reset
looks the same as one that opens. We added checks bound into the RTL for findings P1 to P3 of the design review
and a directed reset case, and planted one fault for each.

Checks
------

``tests/gating/gating_checks.sv`` is bound into the RTL modules in the same way as ``tb/ulgb_tb_checks.sv``.
Every check samples its inputs at the rising edge of ``clk`` and counts the rising edges of each gated clock up
to the falling edge, where it judges the edge. Clocks, ``ce``, ``we`` and read data are taken at the SRAM
model's own pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Fires when
   * - ``p1_capture_read``, ``p1_capture_idle``
     - a capture gate of a bank passes an edge other than the one right after its SRAM read (``ce`` high and
       ``we`` low at a clock edge on the SRAM pin), or misses that edge. All four gates of a bank are checked
   * - ``p1_capture_value``, ``p1_capture_hold``
     - the capture register after the load differs from the SRAM's ``rd_out`` of that read, or it changes at an
       edge where no capture gate pulsed
   * - ``p2_sram_edge``, ``p2_sram_access``
     - out of reset, any of the 16 bank SRAMs or the two descriptor memories gets a clock edge with ``ce`` low,
       or ``ce`` is high at an edge that does not reach its clock pin
   * - ``p3_gate_reset``
     - any of the 222 gates does not pass an edge while the core reset is asserted
   * - ``p3_reset_value``
     - a group of the PRB map's ``group_flags`` is not 0 in the first cycle after a core reset ends (all 36
       groups at each release)
   * - ``directed_*``
     - the directed run, below

The PRB map's ``group_flags`` are the only gated flops with a reset value. The bank ``addr``, ``data_bits`` and
``capture_bits`` and the FIFO entries have none. Every gate takes ``core_rst_n``; ``ring_rst_n`` only reaches
the ring node through its own synchronizer and no gate, so there is nothing to check for the ring reset alone
(read from ``udine_ulgb.sv``, not checked at run time).

Each run ends with a ``GATING`` report that counts the checks made by each assertion. A run fails when any check
fails, when an assertion never made a check (the directed ones count only in the directed run), or when a
checker is not bound. Unreset flops start from random values (``+verilator+rand+reset+2``, seed 1), so the power-up
reset is checked from values other than the reset value, and the report fails a run whose flags were already 0
when the power-up reset began.

Directed reset case
-------------------

``tests/cases/reset_flags`` is written by ``generate.py`` and runs on the locked bench as ``+test=core_reset
+case=reset_flags``. Slots 0 to 2 carry a two-layer PUSCH on PRBs 0 to 39 in every symbol, and SRS on PRBs 200
to 210 in symbols 12 and 13, and slot 3 carries only SRS on PRBs 200 to 210 in symbols 0 and 1. The bench resets
the core at slot 1 symbol 5 word 401 and restarts at slot 3, whose first symbol fills buffer 0 and the second
buffer 1. The directed checks assert that PRBs 0 to 39 of both layers are marked in buffer 1 when the reset
comes, that the second symbol after it drains from buffer 1, that words 0 to 119 of both symbols are zero (240
checks) and that SRS words of PRBs 200 to 210 go out in both. The bench also compares every beat with the model.

Results
-------

``OUT=/work/scratch/gating/full JOBS=4 tests/gating/run.sh`` on commit 407345f took 80 seconds in a new folder
(47 s of build) and 28 seconds with the build in place:

.. code-block:: text

   pass  test=workload                        P1 91728 P2 45879 (SRAMs 17 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=short_source                    P1 825552 P2 223061 (SRAMs 18 of 18) P3 36 resets 1 (groups to clear 36)
   pass  test=core_reset                      P1 219440 P2 61222 (SRAMs 18 of 18) P3 72 resets 2 (groups to clear 36 5)
   pass  test=ring_reset                      P1 275184 P2 73947 (SRAMs 18 of 18) P3 72 resets 2 (groups to clear 36 0)
   pass  test=core_reset,case=reset_flags     P1 219440 P2 60099 (SRAMs 18 of 18) P3 72 resets 2 (groups to clear 36 8)
   13 passed, 0 failed

All twelve runs of ``design.json`` and the directed run passed. P1 counts capture gate checks after reads, P2
the SRAM accesses checked, and P3 the flag groups checked at reset releases. The groups to clear are those not
at 0 when each reset began: 36 at every power-up, 5 in the mid-traffic reset of ``core_reset`` and 8 in the
directed one (PRBs 0 to 39 span two groups in each layer and buffer). The second reset of ``ring_reset`` finds
the map clear, since no symbol has run since the first.

Planted faults
--------------

Each patch in ``tests/gating/faults`` starts with ``deliberate test bug`` and names the checks that must fail and
the run. ``tests/gating/faults.sh`` applies each to a copy of ``rtl/`` and runs ``run.sh`` on it
(``OUT=/work/scratch/gating JOBS=4 tests/gating/faults.sh``, 4 minutes, 5 of 5 caught):

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run
     - Checks that failed
     - Bench
   * - ``p1_capture_ce``
     - capture gates enabled by ``ce`` instead of ``read_out``
     - workload
     - ``p1_capture_read``, ``p1_capture_idle``
     - failed at beat 0
   * - ``p2_sram_grant``
     - bank SRAM gate enabled by the same-cycle grant
     - workload
     - ``p2_sram_edge``, ``p2_sram_access``
     - failed at beat 0
   * - ``p2_sram_ungated``
     - bank SRAM on the ungated clock
     - workload
     - ``p2_sram_edge`` (200,936 of 246,815 edges)
     - passed
   * - ``p3_no_reset``
     - wrapper without ``!rst_n`` in the enable
     - core_reset
     - ``p3_gate_reset``, ``p3_reset_value`` at the power-up release
     - failed at beat 0
   * - ``directed_no_reset``
     - the same, from a power-up at zero
     - core_reset with reset_flags
     - ``directed_zero``, ``p3_reset_value`` at the mid-traffic release, ``p3_gate_reset``
     - failed at slot 3 symbol 0 word 0

.. code-block:: text

   GATING FAIL p1_capture_read at 1528.184 ns: udine_ulgb_tb.dut.u_xbar0.u_gating_capture_check bank 0 group 0: 0 pulses at the edge after a read
   GATING FAIL p1_capture_idle at 754.682 ns: udine_ulgb_tb.dut.u_xbar0.u_gating_capture_check bank 0 group 0: 1 pulses with no read at the edge before
   GATING FAIL p2_sram_edge at 753.741 ns: udine_ulgb_tb.dut.u_xbar0.g_bank[0].u_ram.u_gating_sram_check: 1 clock pulses with ce 0
   GATING FAIL p2_sram_access at 754.682 ns: udine_ulgb_tb.dut.u_xbar0.g_bank[0].u_ram.u_gating_sram_check: ce high with 0 clock pulses
   GATING FAIL p2_sram_edge at 14.115 ns: udine_ulgb_tb.dut.u_xbar0.g_bank[0].u_ram.u_gating_sram_check: 1 clock pulses with ce 0
   GATING FAIL p3_gate_reset at 0.941 ns: udine_ulgb_tb.dut.u_fifo_desc.g_entry[0].u_clock_gate.u_gating_gate_check: 0 pulses at an edge in reset
   GATING FAIL p3_reset_value at 13.645 ns: udine_ulgb_tb.dut.u_prb_map.u_gating_flags_check: release 1 at core cycle 14, layer 0 buffer 0 group 0 holds d48eef85
   GATING FAIL directed_zero at 16264.715 ns: symbol 0 word 0 (PRB 0) after the reset is 1f97f5259beb5040c23448c0383aee5e2c33e920162635cae45214e7af35dfb7
   BENCH FAIL test=core_reset case=reset_flags: beat 34398 (slot 3 symbol 0 word 0, PRB 0): layer 0 RE 0 differs, got 2c33e920162635cae45214e7af35dfb7 expected 00000000000000000000000000000000

The ungated SRAM passes the bench, because the model's SRAM only spoils its output at an idle edge and the
capture register does not load then, so only ``p2_sram_edge`` shows it. The directed fault runs with
``rand_reset: 0``, so that the power-up reset leaves nothing behind and the stale words come from the core reset
in mid-traffic. That run also fails the power-up rule of the report, as it should.

The rules for checks that cannot run were seen to fail too. ``RAND_RESET=0 tests/gating/run.sh +test=workload``
gave ``GATING FAIL: power-up started with the flags at their reset value``, and a run with a case folder that
does not exist gave ``BENCH FAIL ... missing case file`` and a report of every assertion as ``never checked``.

Weaknesses
----------

- Verilator has two states. The power-up is checked from random values with one seed, not from X, and an SRAM
  output that the model sets to X is a random value, so ``p1_capture_value`` cannot tell a captured X from data.
  The edge checks are what catch a capture at the wrong edge.
- The sampling relies on the simulator giving an ``always @(posedge clk)`` the values from before the edge, for
  the combinational ``ce`` of the descriptor memories as well. The planted faults and the clean runs agree with
  that, but it was not checked in the four-state simulator.
- ``scan_en`` is low in every run, so shift mode through the gates is not checked. Netlists were not run.
- The workload run has one table, so one descriptor memory is never accessed there. A run fails only when no
  SRAM access was checked at all, not when a single SRAM was idle.
- The directed case rests on the bench's reset place (slot 1 symbol 5). A change there fails the precondition
  check rather than passing silently.
