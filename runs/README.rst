Runs
====

One row per layout run that decided something. Figures are at the slow corner (SS) in functional mode unless the
record says otherwise; setup slack before the clock tree is with ideal clocks. Cells are placed standard cells
without taps, fill and decap. The record of each run is the ``.rst`` file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`r01_first_placement`
     - 439c1c1
     - placement, FIFO_DEPTH 8
     - 0 (worst +72.6)
     - 0
     - not timed
     - not routed
     - not routed
     - 53,435
     - 9,418
   * - :doc:`r02_fifo_depth`
     - da6665c
     - placement, FIFO_DEPTH 4 and 6
     - 0 (worst +126.7 and +57.9)
     - 0
     - not timed
     - not routed
     - not routed
     - 48,020 and 51,381
     - 7,973 and 8,662
   * - :doc:`r04_trial_placement`
     - d55ba47
     - placement, FIFO_DEPTH 4
     - 0 (worst +71.7)
     - 0
     - not timed
     - not routed
     - not routed
     - 48,263
     - 8,032
   * - :doc:`l01_clock_trunk`
     - trial before 12eecc7
     - global route, run 1
     - +61.9
     - 0
     - +4.7
     - none
     - not routed
     - 58,108
     - 8,920
   * - :doc:`l02_sram_clocks`
     - trial before 12eecc7
     - global route, run 5
     - +80.6
     - 0
     - +5.3
     - none
     - not routed
     - 59,163
     - 9,001
   * - :doc:`l03_routed`
     - 924b608
     - final, run 6, full sign-off
     - +8.4 (sign-off +19.1)
     - 0
     - +5.2 (sign-off -77.4, shift)
     - none
     - 0
     - 60,249
     - 9,049
   * - :doc:`l03_routed`
     - 9616b5f
     - final, run 9, full sign-off
     - -0.0 (sign-off +7.2)
     - -0.0
     - +2.3 (sign-off -12.7)
     - none
     - 0
     - 60,186
     - 9,062
   * - :doc:`l03_routed`
     - d819bb2
     - final, run 10, full sign-off
     - +29.9 (sign-off +39.9)
     - 0
     - +5.6 (sign-off -2.5, shift)
     - none
     - 0
     - 62,326
     - 9,263
   * - :doc:`l03_routed`
     - ce20b1a
     - final, run 12, full sign-off
     - +29.9 (sign-off +39.9)
     - 0
     - +5.6 (sign-off +3.4)
     - none
     - 0
     - 62,328
     - 9,263
   * - :doc:`l03_routed`
     - 72b9763
     - final, run 14, full sign-off, SIGNOFF PASS
     - +30.2 (sign-off +40.2)
     - 0
     - +5.6 (sign-off +3.4)
     - none
     - 0
     - 62,328
     - 9,263
   * - :doc:`l03_routed`
     - 56ee95e
     - final, run 16, ``make signoff`` from the netlist
     - -44.8 (sign-off -30.1)
     - -44.8
     - +6.2
     - none
     - 0
     - 62,771
     - 9,342
   * - :doc:`r05_boundary_and_survivors`
     - 2c71ac0 (RTL of 98f090b)
     - RTL sign-off of lock, design, bench, coverage and mutants, pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - :doc:`l04_hold_buffers`
     - trials before 4b78565
     - clock tree, seven trials on one placement
     - +75.7 (estimate, hold cells and base feed)
     - 0
     - +5.6
     - not routed
     - not routed
     - not counted
     - 8,517
   * - :doc:`l05_channel_mouths`
     - 9cd530b
     - detailed route, 39 violations left
     - +60.8 (global route)
     - 0
     - +5.2
     - none
     - 39
     - not counted
     - not counted
   * - :doc:`h01_handoff_views`
     - 2c71ac0, layout of run 16
     - hand-off views of both revisions read back
     - -30.1 (sign-off, run 16)
     - not read
     - +5.2 (sign-off, run 16)
     - none
     - 0
     - 62,771
     - 9,342

   * - :doc:`l06_clean_rebuilds`
     - caca1a0
     - final, run 17, ``make signoff``, stopped after the ECO level's sign-off
     - +63.0 (flow)
     - 0
     - +8.3 (flow)
     - none
     - 0
     - 58,690
     - 8,906
   * - :doc:`l06_clean_rebuilds`
     - 940f640
     - final, run 18, ``make signoff``: base fails only stale pending rows and the record
     - +29.3 (sign-off +28.7)
     - 0
     - +8.4 (sign-off +8.0)
     - none
     - 0
     - 60,102
     - 8,993
   * - :doc:`l06_clean_rebuilds`
     - 4c00c0f
     - final, run 19, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb; ECO level fails
     - +29.3 (sign-off +28.7)
     - 0
     - +8.4 (sign-off +8.0)
     - none
     - 0
     - 60,102
     - 8,993
   * - :doc:`e01_eco_revision`
     - 4c00c0f
     - ECO of run 19, slew aimed 20% low; 30 pins over 80 ps
     - +10.1 (flow, ECO constraints)
     - 0
     - +3.3 (flow, 10 ps)
     - none
     - not judged
     - 60,724
     - not counted
   * - :doc:`e01_eco_revision`
     - eb98f93, layout of run 18
     - ECO with double-width rounds, sign-off ``--only``; 21 pins over 80 ps
     - +47.9 (flow, ECO constraints)
     - 0
     - +3.3 (flow, 10 ps)
     - none
     - not judged
     - 60,163
     - not counted
   * - :doc:`l06_clean_rebuilds`
     - 796b8bc
     - final, run 20, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb, base figures as in run 19; ECO level fails only the transition limit and a stale pending row
     - +29.3 (sign-off +28.7)
     - 0
     - +8.4 (sign-off +8.0)
     - none
     - 0
     - 60,102
     - 8,993
   * - :doc:`e01_eco_revision`
     - 796b8bc, run 20's base, length caps (attempts 5 and 5b)
     - ECO, sign-off ``--only``; 16 and 15 pins over 80 ps
     - +47.9 (flow, ECO constraints)
     - 0
     - +3.4 (flow, 10 ps)
     - none
     - not judged
     - 60,163
     - not counted
   * - :doc:`e01_eco_revision`
     - bd639d9, run 20's base, length caps and stronger drivers (attempt 6)
     - ECO, sign-off ``--only``; 9 pins over 80 ps, worst 123.2 ps
     - +47.9 (flow, ECO constraints)
     - 0
     - +3.4 (flow, 10 ps)
     - none
     - not judged
     - 60,163
     - not counted
   * - :doc:`l06_clean_rebuilds`, :doc:`e01_eco_revision`
     - e85e4e1
     - final, run 21, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb; SIGNOFF OPEN udine_ulgb_eco, 9 pins over 80 ps
     - +29.3 (sign-off +28.7; ECO +52.9)
     - 0
     - +8.4 (sign-off +8.0; ECO +3.0 at 10 ps)
     - none
     - 0
     - 60,102 (ECO 60,163)
     - 8,993 (ECO 9,011)
   * - :doc:`e01_eco_revision`
     - e85e4e1 with seven rounds, run 20's base (attempt 7)
     - ECO, sign-off ``--only``; 5 pins of one net over 80 ps at SS, worst 82.7 ps
     - +47.9 (flow, ECO constraints)
     - 0
     - +3.4 (flow, 10 ps)
     - none
     - not judged
     - 60,163
     - not counted
   * - :doc:`e01_eco_revision`
     - a01d6b7 with an eighth round at 76 ps, run 20's base (attempt 8)
     - ECO, sign-off ``--only``; 10 pins over 80 ps at SS, worst 143.4 ps; not committed
     - +47.8 (flow, ECO constraints)
     - 0
     - +3.4 (flow, 10 ps)
     - none
     - not judged
     - 60,163
     - not counted
   * - :doc:`e01_eco_revision`
     - b674532, run 20's base (attempt 9, rounds on sign-off's extraction)
     - ECO, sign-off ``--only``; 80 ps met at every corner
     - +5.2 (flow, ECO constraints; sign-off +5.4)
     - 0
     - +3.4 (flow, 10 ps; sign-off +3.0)
     - none
     - not judged
     - 60,139
     - not counted
   * - :doc:`l06_clean_rebuilds`, :doc:`e01_eco_revision`
     - db36deb
     - final, run 22, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb; SIGNOFF PASS udine_ulgb_eco
     - +29.3 (sign-off +28.7; ECO +5.4)
     - 0
     - +8.4 (sign-off +8.0; ECO +3.0 at 10 ps)
     - none
     - 0
     - 60,102 (ECO 60,139)
     - 8,993 (ECO 9,003)
   * - :doc:`l06_clean_rebuilds`
     - 70efcf9
     - final, run 23 on a new machine, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb; SIGNOFF PASS udine_ulgb_eco; release runs of both levels at 6aa29e1
     - +29.3 (sign-off +28.7; ECO +5.4)
     - 0
     - +8.4 (sign-off +8.0; ECO +3.0 at 10 ps)
     - none
     - 0
     - 60,102 (ECO 60,139)
     - 8,993 (ECO 9,003)
   * - :doc:`l07_clock_gating`
     - 0045b7d (release 1.2 RTL of 407345f)
     - final, run g15 (attempt 7 of the gated layout), sign-off ``--only slack,clocks,electrical,power,ir``: all pass, power 81.2 mW
     - +49.6 (sign-off +50.4)
     - 0
     - +7.9 (sign-off +7.9)
     - none (3,044 edges over the adjusted capacity, all with free tracks)
     - 0
     - 60,047
     - 9,021
   * - :doc:`e01_eco_revision`
     - 0045b7d with the hold aim at 6 ps (committed as 01f6906), run g15's base
     - ECO, sign-off ``--only slack,electrical,frozen``: all pass; 179 instances changed (0.30%)
     - +49.2 (flow, ECO constraints; sign-off +50.5)
     - 0
     - +6.0 (flow, 10 ps; sign-off +6.0)
     - none
     - not judged
     - not counted
     - not counted
   * - :doc:`l06_clean_rebuilds`, :doc:`e01_eco_revision`
     - 97a60bd (release 1.2)
     - final, run 24, ``make signoff`` with ``--record``: SIGNOFF PASS udine_ulgb; SIGNOFF PASS udine_ulgb_eco; power 81.2 mW, cells 20.1 mW
     - +49.6 (sign-off +50.4; ECO +50.5)
     - 0
     - +7.9 (sign-off +7.9; ECO +6.0 at 10 ps)
     - none
     - 0
     - 60,047 (ECO 60,170)
     - 9,021 (ECO 9,027)
   * - :doc:`l06_clean_rebuilds`
     - 570e0e9 (release 1.2)
     - final, run 25, ``make signoff`` with the record compared: SIGNOFF PASS udine_ulgb (29); SIGNOFF PASS udine_ulgb_eco (30)
     - +49.6 (sign-off +50.4; ECO +50.5)
     - 0
     - +7.9 (sign-off +7.9; ECO +6.0 at 10 ps)
     - none
     - 0
     - 60,047 (ECO 60,170)
     - 9,021 (ECO 9,027)
   * - :doc:`l08_spare_cells`
     - trial before d8ba6f8 (96 clusters, 8 in the patch)
     - final, run s1, first base with spares; spare map FAIL (9 clusters within reach of the overlap logic)
     - +27.1
     - 0
     - +7.3
     - not read
     - 0
     - 61,596
     - 9,143
   * - :doc:`l08_spare_cells`
     - 16fe0c9 (116 clusters)
     - final, run s3, sign-off ``--only slack,electrical,clocks,structure,power,ir``: all pass, power 81.3 mW; project checks and spare map pass
     - +54.8 (sign-off +74.4)
     - 0
     - +6.7 (sign-off +6.4)
     - none (2,507 edges over the adjusted capacity, all with free tracks)
     - 0
     - 62,941 (2,088 spares)
     - 9,191 (218 spares)
   * - :doc:`l08_spare_cells`
     - 16fe0c9, run s3's base
     - ECO, sign-off ``--only slack,electrical,clocks,structure,power,ir``: all pass; 309 instances changed (0.49%), spares changed 0
     - +54.8 (flow, ECO constraints; sign-off +74.3)
     - 0
     - +5.9 (flow, 10 ps; sign-off +6.0)
     - none
     - 0 (router)
     - 63,188
     - 9,205
   * - :doc:`f02_fix_layout`
     - trial A before 6c0c72d
     - fix on release 1.2's stepping with 35 trial clusters: the router moved 3 untouched nets, a clock leaf
       among them; none once the other nets were held; equiv and rtl pass
     - not a release figure (trial clusters)
     - not read
     - not read
     - none
     - 0 after the route rounds
     - not read
     - not read
   * - :doc:`f02_fix_layout`
     - trial B, 6946f4b to 2ff861f
     - fix on run s3's stepping: M6 nets read through clean copies, REVISION decode in one cluster, taps;
       electrical and slack pass on run 26's stepping at 2ff861f
     - +74.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - none
     - 0
     - 63,189
     - 9,205
   * - :doc:`l06_clean_rebuilds`
     - 112624d
     - run 26, clean ``make signoff --record``: base and stepping PASS, fix FAIL electrical (99 pins over 80 ps)
     - +74.4 (base), +74.3 (stepping)
     - 0
     - +6.4 (base), +6.0 (stepping, 10 ps)
     - none
     - 0
     - 62,941 (base), 63,189 (stepping)
     - 9,191 (base), 9,205 (stepping)
   * - :doc:`l06_clean_rebuilds`
     - 2ff861f
     - run 26b, the fix level rebuilt in run 26's clone with ``--record``: SIGNOFF PASS, 123 nets rerouted, no
       cell changed
     - +74.4
     - 0
     - +6.0 (10 ps)
     - none
     - 0
     - 63,189
     - 9,205
   * - :doc:`l06_clean_rebuilds`
     - cb5fff0
     - run 27, clean ``make signoff --release``: SIGNOFF PASS at all three levels (29, 30 and 30 passed), the record compared; base and stepping files equal run 26's
     - +74.4 (base), +74.3 (stepping), +74.4 (fix)
     - 0
     - +6.4 (base), +6.0 (stepping and fix, 10 ps)
     - none
     - 0
     - 62,941 (base), 63,189 (stepping and fix)
     - 9,191 (base), 9,205 (stepping and fix)
   * - :doc:`r08_survivor_0`
     - dcafa43
     - RTL sign-off of lock, design, bench, coverage and mutants, pass: mutants 28 of 30 and 17 of 20, survivor 0
       caught by ``dmrs_ptrs_one`` (fix level: design, bench and mutants, the same scores)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - :doc:`r09_resync_and_reset_edges`
     - 5613103
     - RTL bench only: ``make bench-faults``, 14 runs at FIFO depths 4 and 12, all pass on b0c11a1's RTL and all
       fail on faba37d's; the same 14 pass on the fix revision
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - :doc:`r10_reset_stale_starts`
     - 51a66d0 (RTL)
     - RTL bench only: ``make bench-faults``, 18 runs at FIFO depths 4 and 12, all pass on 51a66d0's RTL, and three
       of the four new core reset runs fail on e792f07's; the same 18 pass on the fix revision
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - :doc:`a01_repair_attribution`
     - 2c3a33a on a2bbf49
     - diagnostic build of the release 1.3 placement, electrical repair at the limits only, no setup or hold
       repair, sign-off's slack and electrical (393 endpoints miss, as expected)
     - -236.7
     - -40,700
     - -63.2 (no hold repair)
     - none
     - 0
     - 54,101
     - 8,541
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - A: placement estimate at 0.0183 kOhm/um; 19.71 mW
     - +25.2 (flow's extraction)
     - not read
     - +8.3 (flow's extraction)
     - none
     - not judged
     - 58,321
     - 9,016
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - B: tree builder without BUFx12f; 19.61 mW, insertion 342.4 ps
     - +53.5 (flow's extraction)
     - not read
     - +7.9 (flow's extraction)
     - none
     - not judged
     - 63,328
     - 9,195
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - C: routed power recovery; 20.05 mW
     - +2.3 (flow's extraction)
     - not read
     - +6.7 (flow's extraction)
     - none
     - not judged
     - 63,704
     - 9,176
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - A + B + C; 19.22 mW, insertion 354.2 ps over the cap
     - +4.0 (flow's extraction)
     - not read
     - +7.4 (flow's extraction)
     - none
     - not judged
     - 59,331
     - 9,023
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - A + B + C with port buffers before the placement repair; 19.23 mW, insertion 355.7 ps, the fix at 118 ps
     - +18.7 (flow's extraction)
     - not read
     - +8.3 (flow's extraction)
     - none
     - not judged
     - 58,726
     - 8,980
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, setup repair after the tree on failing paths alone; 19.52 mW
     - +51.8 (flow's extraction)
     - not read
     - +8.7 (flow's extraction)
     - none
     - not judged
     - 58,854
     - 9,073
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, tree slew aim 52 ps; 19.41 mW
     - +21.9 (flow's extraction)
     - not read
     - +8.1 (flow's extraction)
     - none
     - not judged
     - 58,665
     - 8,981
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, power recovery at global route too; 19.36 mW
     - +20.9 (flow's extraction)
     - not read
     - +7.1 (flow's extraction)
     - none
     - not judged
     - 59,836
     - 9,066
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, estimate at 0.0145 kOhm/um; 19.46 mW
     - +17.9 (flow's extraction)
     - not read
     - +8.2 (flow's extraction)
     - none
     - not judged
     - 58,596
     - 9,013
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, setup repair spends slack after the tree; 19.28 mW, insertion 356.3 ps
     - +20.5 (flow's extraction)
     - not read
     - +8.3 (flow's extraction)
     - none
     - not judged
     - 58,608
     - 8,996
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - same, ICGx4DC leaf gates; 19.28 mW, insertion 344.9 ps
     - +21.2 (flow's extraction)
     - not read
     - +7.3 (flow's extraction)
     - none
     - not judged
     - 58,821
     - 8,993
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - attempt 2: power-priced placement and repair, 1% and 3% of area a 1% of power; 20.14 and 20.15 mW
     - +4.6 and -10.3 (flow's extraction)
     - not read
     - +8.3 and 7.4 (flow's extraction)
     - none
     - not judged
     - 60,638 and 61,281
     - 9,228 and 9,256
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - attempt 3: synthesis clock gates on the enable registers; 19.38 mW, insertion 381.9 ps, clock transition 143.7 ps at sign-off
     - +39.1 (flow's extraction)
     - not read
     - +7.5 (flow's extraction)
     - none
     - not judged
     - 59,344
     - 9,002
   * - :doc:`a02_repair_recovery`
     - worktree on a2bbf49
     - A + B + C, hold repair without padding; 19.13 mW, stepping 3.74%
     - +18.6 (flow's extraction)
     - not read
     - +2.9 (flow's extraction)
     - none
     - not judged
     - 55,584
     - 8,776
   * - :doc:`a02_repair_recovery`
     - worktree on 96d40fe flow
     - release 1.4 base, hold at 10 ps without padding; 19.65 mW, stepping 2.76%
     - +2.3 (flow's extraction)
     - not read
     - +5.0 (flow's extraction)
     - none
     - not judged
     - 55,473
     - 8,889
   * - :doc:`a02_repair_recovery`
     - worktree on fe1e482
     - A + C; 19.62 mW, insertion 338.6 ps
     - +18.7 (flow's extraction)
     - not read
     - +7.3 (flow's extraction)
     - none
     - not judged
     - 59,024
     - 9,022
   * - :doc:`a02_repair_recovery`
     - worktree on fe1e482
     - A + B + C, ICGx4DC leaf gates; 19.43 mW, insertion 350.1 ps
     - +67.8 (flow's extraction)
     - not read
     - +8.2 (flow's extraction)
     - none
     - not judged
     - 58,860
     - 9,046
   * - :doc:`a02_repair_recovery`
     - 89ed799
     - release 1.4 base (A + C, ring inputs below M6); 19.66 mW, insertion 341.7 ps, stepping 0.23%, fix 124 nets
     - -4.3 (flow's extraction; sign-off +8.5 in run 28)
     - -4.3 (flow's extraction)
     - +7.8 (flow's extraction)
     - none
     - not judged
     - 59,424
     - 9,055
   * - :doc:`l06_clean_rebuilds`
     - 96d40fe
     - run 28, clean ``make signoff --record``: SIGNOFF OPEN at all three levels (27, 28 and 28 passed), open on
       the two release 1.4 goals alone; every project check passed
     - +8.5 (base), +8.5 (stepping), +8.5 (fix)
     - 0
     - +7.6 (base), +6.0 (stepping and fix, 10 ps)
     - none
     - 0
     - 59,424 (base), 59,549 (stepping and fix)
     - 9,055 (base), 9,062 (stepping and fix)
   * - :doc:`l06_clean_rebuilds`
     - b9b650c
     - run 29, clean ``make signoff --release``: the record compared and equal at every level; SIGNOFF FAIL at all
       three levels (28, 29 and 29 passed) on the two open goals alone, which the release bars do not allow; files
       equal run 28's
     - +8.5 (base), +8.5 (stepping), +8.5 (fix)
     - 0
     - +7.6 (base), +6.0 (stepping and fix, 10 ps)
     - none
     - 0
     - 59,424 (base), 59,549 (stepping and fix)
     - 9,055 (base), 9,062 (stepping and fix)
   * - :doc:`l09_release_1_5`
     - 9648b7a
     - run 30, ``make signoff`` on the working build: stepping and fix open on the goals (the stepping failed the
       record alone, since its figures moved); the base failed ``electrical`` on one pin at 100.4 ps
     - +1.5 (base), +0.4 (stepping), +0.4 (fix)
     - 0
     - +7.8 (base), +6.1 (stepping and fix, 10 ps)
     - none
     - 0
     - 59,336 (base), 59,521 (stepping)
     - 9,031 (base), 9,043 (stepping and fix)
   * - :doc:`l09_release_1_5`
     - ff5c54b
     - run 31, clean ``make signoff --record``: SIGNOFF OPEN at all three levels (27, 28 and 28 passed), open on
       the two goals alone; every project check passed but the fix layout's spare map, mended after it (ae7a242)
     - +1.5 (base), +1.5 (stepping), +0.4 (fix)
     - 0
     - +7.8 (base), +6.1 (stepping and fix, 10 ps)
     - none
     - 0
     - 59,336 (base), 59,526 (stepping and fix)
     - 9,031 (base), 9,043 (stepping and fix)
   * - :doc:`l10_release_1_6`
     - 51a66d0
     - run 32, ``make gds`` on the mended RTL: setup met; ``clock_trunk_east/A`` 81.1 ps at SS (flow's report),
       85.1 ps on the stepping's extraction, the hub's net detoured by the global router
     - +20.5 (flow's report)
     - 0
     - +7.9 (flow's report)
     - none
     - 0
     - not counted
     - not counted
   * - :doc:`l10_release_1_6`
     - 51a66d0 and a length bound on the trunk
     - run 33, ``make gds``: the trunk stepped between tracks, ``clock_trunk_east/A`` 92.7 ps at SS (flow's report)
     - +18.1 (flow's report)
     - 0
     - +7.9 (flow's report)
     - none
     - 0
     - not counted
     - not counted
   * - :doc:`l10_release_1_6`
     - 983b2c5
     - run 34, ``make gds`` and ``make signoff`` on the working build: the trunk on its own rows,
       ``clock_trunk_east/A`` 64.1 ps (flow's report); every level open on the goals and failing ``record`` alone
     - +24.4 (base), +24.4 (stepping), +23.8 (fix)
     - 0
     - +8.0 (base), +6.1 (stepping), +6.0 (fix, 10 ps)
     - none
     - 0
     - 59,638 (base), 59,934 (stepping and fix)
     - 9,004 (base), 9,022 (stepping and fix)
   * - :doc:`l10_release_1_6`
     - 23e70db
     - run 35, clean ``make signoff --record``: SIGNOFF OPEN at all three levels (27, 28 and 28 passed), open on
       the two goals alone; every project check passed
     - +24.4 (base), +24.4 (stepping), +23.8 (fix)
     - 0
     - +8.0 (base), +6.1 (stepping), +6.0 (fix, 10 ps)
     - none
     - 0
     - 59,638 (base), 59,934 (stepping and fix)
     - 9,004 (base), 9,022 (stepping and fix)
   * - :doc:`l11_clock_transition`
     - 65a8596
     - run 36, clean ``make gds`` of release 1.6 and the new clock-net check: ``clock_trunk_east/A`` 67.8 ps at
       SS, the check fails
     - +7.6 (flow's report)
     - 0
     - not counted
     - none
     - 0
     - 59,638
     - 9,004
   * - :doc:`l11_clock_transition`
     - 65a8596 and a repeater between the hub and the east branch
     - run 37, ``make gds`` from the clock tree: east branch input 29.8 ps, an SRAM feed 62.0 ps, insertion 350.4 ps
     - -25.0 (flow's report)
     - not counted
     - not counted
     - none
     - not counted
     - not counted
     - not counted
   * - :doc:`l11_clock_transition`
     - 65a8596, a middle buffer between the first channel taps, SRAM feeds halfway
     - run 38, ``make gds`` from the clock tree: every clock net within 54.8 ps, skew 70.5 ps
     - -32.1 (flow's report)
     - not counted
     - not counted
     - none
     - not counted
     - not counted
     - not counted
   * - :doc:`l11_clock_transition`
     - 65a8596, the hub halfway between the branches, SRAM feeds halfway
     - run 39, ``make gds`` from the clock tree: clock nets within 56.3 ps, skew 80.1 ps
     - +18.4 (flow's report)
     - not counted
     - not counted
     - none
     - not counted
     - not counted
     - not counted
   * - :doc:`l11_clock_transition`
     - 7cbd2f7 on 65a8596's RTL
     - run 40, ``make gds`` from the clock tree: clock nets within 55.3 ps at SS, insertion 322.7 ps, skew 63.9 ps
     - +18.3 (flow's report)
     - 0
     - +7.7 (flow's report)
     - none
     - 0
     - 59,344
     - 8,996
   * - :doc:`l11_clock_transition`
     - 7b2f5b7
     - run 41, clean ``make signoff --record`` of release 1.7, stopped after the stepping: its sign-off OPEN on the
       goals alone, the project's clock-tree check failed (skew 85.4 ps at SS)
     - +7.8 (stepping)
     - 0
     - +6.1 (stepping, 10 ps)
     - none
     - 0
     - 61,987 (stepping)
     - 9,185 (stepping)
   * - :doc:`l11_clock_transition`
     - 9d6a53e
     - run 42, clean ``make signoff --record``: SIGNOFF OPEN at all three levels (27, 28 and 28 passed), open on
       the two goals alone; every project check passed, every clock net within 58.7 ps
     - +8.2 (base), +7.5 (stepping), +7.5 (fix)
     - 0
     - +7.8 (base), +6.1 (stepping), +6.1 (fix, 10 ps)
     - none
     - 0
     - 61,635 (base), 61,785 (stepping and fix)
     - 9,150 (base), 9,160 (stepping and fix)
   * - :doc:`l12_clock_paths`
     - 29cc3fd, with 595b9f0's check
     - run 43, run 42's base rebuilt (``make gds``): the clock-net check on the cuts' resistances fails, 14 register
       clock pins of five crossbar leaf nets over 60 ps at SS (62.1 ps at worst)
     - +8.2 (run 42's sign-off)
     - 0
     - +7.8 (run 42's sign-off)
     - none
     - 0
     - 61,635
     - 9,150
   * - :doc:`l12_clock_paths`
     - e89592f's first half: 27 leaf gates split
     - run 44, ``make gds`` from the clock tree: crossbar leaves within 47.2 ps, the west branch's net 60.1 ps
     - +4.6 (sign-off ``--only``)
     - 0
     - +7.3 (sign-off ``--only``)
     - none
     - 0
     - 62,171
     - 9,192
   * - :doc:`l12_clock_paths`
     - e89592f
     - run 45, ``make gds`` from the clock tree, delay stages halfway along their legs: every clock net within
       55.7 ps, insertion 341.3 ps, skew 73.1 ps
     - +58.7 (sign-off ``--only``)
     - 0
     - +7.7 (sign-off ``--only``)
     - none
     - 0
     - 62,054
     - 9,253
   * - :doc:`l12_clock_paths`
     - e89592f
     - run 46, clean ``make signoff --record``: SIGNOFF OPEN at all three levels (27, 28 and 28 passed), open on
       the two goals alone; every project check passed, every clock net within 55.8 ps on the cuts' resistances;
       base identical to run 45's
     - +58.7 (base), +58.5 (stepping), +57.5 (fix)
     - 0
     - +7.7 (base), +5.9 (stepping), +5.9 (fix, 10 ps)
     - none
     - 0
     - 62,054 (base), 62,203 (stepping and fix)
     - 9,253 (base), 9,263 (stepping and fix)

The bench and mutant runs on the integrated RTL are recorded in :doc:`r03_bench_and_mutants`.
