a02 Repair recovery: candidates, the release 1.4 base and the three attempts at the goals
=========================================================================================

Release 1.4 holds the standard cells to 18.0 mW on the workload and 8,900 um2, in every revision, against 20.25 mW
and 9,191.3 um2 in release 1.3. :doc:`a01_repair_attribution` traced each repair cell to the step that added it.
Its diagnostic build showed that the placement's slew estimate holds on routed wires (0.941x + 1.5 ps on 43,787
unchanged nets), so the slew buffers at the synthesized drive strengths are needed, while the setup repair before
the tree sizes and rebuffers the whole design for 342 real violators. 90% of its rebuffering inverters sat on nets
with 100 ps or more of slack.

Each candidate below is one change to the flow, built from the netlist with ``make gds`` in a worktree of its
own (4 to 6 threads; the base at 6 and at 8 threads came out byte for byte alike), judged by
``signoff run signoff/udine_ulgb.toml --only power`` and ``make power-groups``, with ``checks/repair_classes.py``
for the classes and the project's clock-tree check for the candidates that change the tree. The release 1.3
figures are a clean rebuild of a2bbf49 on this machine, whose final DEF equals run 26's byte for byte
(``2b40caeacc751fd8f379a47c36f87ef9``), judged the same way (20.248 mW, 9,191.3 um2).

Candidates
----------

.. list-table:: Candidates on the whole flow (cell power on the workload at TT, insertion and skew of clk at SS)
   :header-rows: 1

   * - Candidate
     - Cells
     - Area (um2)
     - Cell power (mW)
     - Insertion / skew (ps)
     - Outcome
   * - release 1.3 (a2bbf49)
     - 62,941
     - 9,191.3
     - 20.248
     - 331.0 / 65.9
     - reference
   * - A: placement estimate at 0.0183 kOhm/um
     - 58,321
     - 9,016.1
     - 19.714
     - 338.7 / 68.6
     - taken
   * - B: tree builder without ``BUFx12f``
     - 63,328
     - 9,195.2
     - 19.614
     - 342.4 / 70.0
     - dropped with A (below)
   * - C: routed power recovery
     - 63,704
     - 9,176.3
     - 20.054
     - 331.1 / 66.1
     - taken
   * - A + B + C
     - 59,331
     - 9,023.0
     - 19.217
     - 354.2 / 78.5
     - insertion over 350 ps
   * - A + B + C, port buffers before the placement's repair
     - 58,726
     - 8,979.9
     - 19.231
     - 355.7 / 85.7
     - insertion and skew over; the fix read two port copies at 118 ps
   * - same, setup repair after the tree on failing paths alone
     - 58,854
     - 9,073.3
     - 19.518
     - not run
     - worse
   * - same, tree builder's slew aim 52 ps
     - 58,665
     - 8,981.2
     - 19.413
     - not run
     - worse
   * - same, power recovery at global route too
     - 59,836
     - 9,066.4
     - 19.360
     - not run
     - worse
   * - same, placement estimate at 0.0145 kOhm/um
     - 58,596
     - 9,012.6
     - 19.459
     - not run
     - worse
   * - same, setup repair after the tree spends its slack on area and power
     - 58,608
     - 8,996.1
     - 19.277
     - 356.3 / 85.2
     - insertion and skew over
   * - same, ``ICGx4DC`` for leaf gates of up to 16 flops
     - 58,821
     - 8,992.6
     - 19.275
     - 344.9 / 75.1
     - on A + B + C alone 350.1 ps, dropped
   * - A + C
     - 59,024
     - 9,022.0
     - 19.621
     - 338.6 / 68.6
     - taken
   * - A + B + C, hold repair without padding
     - 55,584
     - 8,776.3
     - 19.131
     - not run
     - stepping changed 3.74% (2,078 instances), 8,896.8 um2
   * - release 1.4 base, hold repaired at the stepping's 10 ps without padding
     - 55,473
     - 8,888.8
     - 19.654
     - not run
     - stepping changed 2.76% (1,524 hold buffers), 8,978.0 um2
   * - release 1.4 base: A + C, ring inputs below M6
     - 59,424
     - 9,054.7
     - 19.664
     - 341.7 / 68.8
     - released (run 28)

The placement estimate (A) prices signal wire at 0.0183 kOhm and 0.171 fF per um, the layer mix of routed nets of
50 to 100 um in release 1.3 (M6 43%, M7 18%), where the platform's 0.0323 is that of the short nets on M2 and M3.
The setup repair before the tree then starts from -213 ps instead of -308 ps, and its rebuffering cells fall from
8,842 to 2,705. Slew is judged on the same estimate, so the electrical repair puts in about as many buffers as
before, and the global-route stage adds those that routed layers need. Placement alone, from the same global
placement:

.. list-table:: Placement stage alone (electrical then setup repair), estimated wires, ideal clocks
   :header-rows: 1

   * - Variant
     - Area after repair (um2)
     - WNS after repair (ps)
   * - as in release 1.3
     - 8,353.1
     - +72.9
   * - setup repair on failing paths alone
     - no change; the repair took the target to be out of reach at -307.6 ps
     - -307.6
   * - setup margin of -30 ps
     - 8,355.9
     - +60.2
   * - no buffering in setup repair
     - 8,359.6
     - +62.6
   * - setup repair spends slack on area
     - 8,374.1
     - +38.1
   * - buffers planned anew for every net
     - 8,401.1
     - +63.0
   * - estimate at 0.0183 kOhm/um (A)
     - 8,141.4
     - +57.1
   * - estimate at 0.0145 kOhm/um
     - 7,999.2
     - +82.0

The routed power recovery (C) downsizes cells on paths with slack to spare after the last setup round, down to
the 20 ps route setup margin under the stepping's 80 ps, and then mends slew and hold. The clock tree, its gates,
the SRAM clock buffers and the hold buffers stay. It took 0.19 mW and 15 um2. On the release 1.4 base the flow's own final
report, on its extraction, reads -4.3 ps of setup after the later slew rounds, and sign-off reads +8.5 ps at SS
(run 28); the floor is the flow's 20 ps, and sign-off's figure is the one that the block is judged on.

The tree without ``BUFx12f`` (B) took 0.6 mW of the tree's internal power, but on the base with A its latest sink,
xbar1 bank 0's address registers behind three leaf levels and their gate, came at 354.2 ps. With ``BUFx12f`` back
the same base gives 338.6 ps. Buffering the ports ahead of the placement's repair saved 43 um2 and no power, and
on that base the fix revision read two copies of ``ring_in_data`` behind hold cells at 116 and 118 ps, since the
port buffers' own nets had been routed on M6. The release keeps the port buffers at the tree stage and keeps the
ring's input nets on M2 to M5 behind them.

Release 1.4 base
----------------

.. list-table:: Standard cells by class, ``make repair-classes``
   :header-rows: 1

   * - Class
     - Release 1.3 cells
     - Release 1.3 area (um2)
     - Release 1.4 cells
     - Release 1.4 area (um2)
   * - synthesized logic
     - 21,644
     - 2,329.8
     - 22,028
     - 2,381.6
   * - synthesized flops
     - 11,526
     - 4,242.2
     - 11,526
     - 4,255.8
   * - synthesized clock gates
     - 222
     - 144.9
     - 222
     - 144.9
   * - slew and capacitance buffers
     - 8,008
     - 882.3
     - 9,932
     - 1,030.5
   * - setup rebuffering buffers and inverters
     - 8,842
     - 528.0
     - 2,705
     - 177.4
   * - logic rebuilt by setup repair
     - 680
     - 74.3
     - 279
     - 30.1
   * - hold buffers
     - 8,071
     - 512.0
     - 8,784
     - 568.5
   * - clock tree, scan enable tree, port, chain end and wire-length buffers
     - 1,860
     - 259.8
     - 1,860
     - 247.7
   * - spare cells
     - 2,088
     - 218.2
     - 2,088
     - 218.2
   * - standard cells
     - 62,941
     - 9,191.3
     - 59,424
     - 9,054.7

.. list-table:: Workload power at TT by class, ``make power-groups``
   :header-rows: 1

   * - Class
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - registers
     - 6.819
     - 6.839
   * - clock gates
     - 0.479
     - 0.483
   * - clock tree buffers
     - 4.414
     - 4.246
   * - hold buffers
     - 0.411
     - 0.395
   * - slew and capacitance repair
     - 3.551
     - 4.278
   * - setup repair
     - 1.728
     - 0.614
   * - buffers from synthesis, port buffers, scan enable tree
     - 0.957
     - 0.974
   * - spare cells
     - 0.002
     - 0.002
   * - other logic
     - 1.888
     - 1.832
   * - standard cells (``cell_power_mw``)
     - 20.248
     - 19.664

The setup repair's cells fell by 6,538 and 1.1 mW, and 1,924 more slew buffers took up 0.7 mW of it. A buffer on
a data net draws mostly the switching of the wire that it drives, which the net's driver would draw without it,
so the buffers that recovery can take out save little more than their own internal power. The 2,700 enable
registers of the mappers, the drain, the descriptor engine and the reference and configuration paths draw 4.7 mW,
clocked at every edge whether they load or not. Figures of SRAM parts rest on typical-only views and are
estimates; the SRAMs do not enter ``cell_power_mw``.

The trial stepping on this base changed 134 of 59,442 instances (0.23%: 125 hold buffers, 9 resized), no spare,
and the fix revision rebuilt on it touched 124 nets. Hold repair that mends only the ends that miss, with no padding of those that
meet narrowly, would have saved 247 um2 in the base but moved
2,060 hold buffers into the stepping, 3.74% of its instances against the 4% cap, so it was not taken (finding R1).
Repaired that way at the stepping's own 10 ps of uncertainty, the base came to 8,888.8 um2, and the stepping still
added 1,524 hold buffers (2.76%) and ended at 8,978.0 um2: the padding that the base's repair adds to ends that
meet narrowly is what keeps the stepping's ECO small, at 6 ps over the stepping's 10 ps.

Three attempts at the goals
---------------------------

1. Repair recovery at the cause, above: best 19.66 mW and 9,054.7 um2 in a configuration that meets every other
   target. The lowest power seen, 19.13 mW, and the lowest area, 8,776 um2, came from candidates that broke the
   insertion cap or the stepping's budget.
2. Placement and repairs that price the power of switching, with random input activity and 1% of power worth 1%
   and 3% of area, in every stage: 20.14 and 20.15 mW, 9,228 and 9,256 um2. Random input activity is not the
   workload's, and the placer spent area on it.
3. Clock gates from synthesis on the enable registers of the mappers, the drain and the reference and
   configuration paths (88 gates over 2,232 bits, at most 32 a gate, test enable opened by ``scan_en`` in the scan
   swap): the registers fell by 0.77 mW and the synthesized area by 165 um2, but the 88 gates, sized as leaf gates
   (``ICGx8DC``), drew 1.03 mW more, the latest clk sink came at 381.9 ps with 116.6 ps of skew, and the drain's
   gated output registers had 143.7 ps of clock transition at sign-off. 19.38 mW, 9,001.8 um2.

Both goals stay in ``signoff/pending`` for the three levels with these figures. What limits them is the workload's
switching on the crossbar, mapper and drain wires and the free-running clocks of the enable registers, which
repair cannot reach.

What was not done
-----------------

Synthesis settings are unchanged, so no drive-strength choice was made there, and no register was cloned. The
gated synthesis was not taken to a tree that meets the cap. The asking slack of the new base's repair cells was not
tabled, since its placement stage keeps no database between the two repairs. The candidates' figures are single
builds; candidates that differ only in the tree spread by 0.3 mW in the tree's power from placement alone.
