# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 62,000 standard cells, 222 clock gates (27 of them split in two by the clock tree), 116 clusters of spare
cells and 18 SRAM macros. Three revisions are delivered: the base; the stepping (`udine_ulgb_eco`), an ECO on the
base's routed database that raises the hold uncertainty from 5 to 10 ps and caps data transition at 80 ps instead
of 100 ps; and the fix revision (`udine_ulgb_fix`), a change of function made in the metal and via layers of the
stepping's routed database on spare cells, at the stepping's limits.

![Routed base layout of release 1.8 (run 46): banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l12_routed.png)

**Release 1.8: every target is met in all three revisions, every clock pin within the SDC's 60 ps clock-path limit on sign-off's extraction; the two goals of standard-cell power and area stay open.**
Release 1.8 changes the layout alone; the RTL is release 1.7's (commit 7891233). Sign-off's `electrical` check
does not apply the SDC's 60 ps limit on clock paths (`set_max_transition -clock_path`). The project's check of
every clock pin, `checks/clock_slew.py`, stands in for it: it extracts the routed wires as sign-off does, the
cuts' resistances included, and on run 46's base it reads the same figure as sign-off's own parasitics at every
pin at SS. Release 1.8 brings every clock pin within that limit on that extraction: each of the 27 leaf clock gates whose
registers spread over more than 50 um is split in two, and each tap's delay stages stand halfway along its leg from
the branch buffer ([runs/l12_clock_paths.rst](runs/l12_clock_paths.rst)). Every clock pin is now within 55.8 ps at
SS in all three revisions. Run 46, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at
commit e89592f, ended `SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`, `SIGNOFF OPEN udine_ulgb_fix: 28
passed; open: goals` and `SIGNOFF OPEN udine_ulgb: 27 passed; open: goals`, and every project check passed on the
three layouts. The standard cells take 19.82 mW and 9,253.5 um2 in the base, against goals of 18.0 mW and 8,900
um2, which three attempts in release 1.4 missed and `signoff/pending` lists for all three levels. The fix
revision's change names the synthesized netlist's nets of release 1.7; release 1.6's change (the nets of run 35's
netlist) runs at commit 65a8596, release 1.5's at commit e792f07 and release 1.4's (51 gates) at commit faba37d.
Every SRAM part of a power or timing figure is an estimate on the kit's abstract views. Release 1.7 (commit
9d6a53e, run 42) and earlier releases are described in the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 46 (commit e89592f), at eight threads from a clean checkout with `build/` empty,
unless the row says otherwise; the release 1.7 figure (run 42) stands in parentheses where it moved. Timing is on
sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so every
timing figure that crosses an SRAM is an estimate. The stepping and the fix are timed with 10 ps of hold
uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +58.7 ps (SS; 1.7: +8.2), +157.0 ps (TT), +211.7 ps (FF) | +58.5 ps (SS), +157.1 ps (TT), +211.7 ps (FF) | +57.5 ps (SS; 1.7: +7.5), +158.2 ps (TT), +211.5 ps (FF) | [l12](runs/l12_clock_paths.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +22.1 ps (SS), +12.9 ps (TT), +7.7 ps (FF) | +19.0 ps (SS), +11.1 ps (TT), +5.9 ps (FF) | +19.0 ps (SS), +11.1 ps (TT), +5.9 ps (FF) | [l12](runs/l12_clock_paths.rst) |
| setup, scan shift at 100 MHz | >= 0 | +741.8 ps (SS) | +741.8 ps (SS) | +741.8 ps (SS) | [l12](runs/l12_clock_paths.rst) |
| the fix's own ends and nets | stepping's limits | | | new nets 50.6 ps, touched nets 76.3 ps at SS (1.7: 51.4 and 79.4), fix report | [l12](runs/l12_clock_paths.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 341.3 ps, 73.1 ps at SS (own check, with the cuts' resistances; 1.7: 329.9, 72.4 without them); sign-off's mean arrival at the port registers 296.9 ps | 341.4 ps, 73.1 ps (own check); tree unchanged (frozen check) | 341.4 ps, 73.1 ps (own check); tree unchanged (frozen check) | [l12](runs/l12_clock_paths.rst) |
| port registers around the mean arrival | within 47 ps | 33.0 ps (1.7: 26.5) | 33.0 ps | 33.0 ps | [l12](runs/l12_clock_paths.rst) |
| max transition, data | 100 ps (stepping and fix 80 ps) | met at every corner (sign-off `electrical`), worst 96.3 ps at SS | met, worst 75.9 ps | met, worst 75.9 ps at SS (1.7: 79.5) | [l12](runs/l12_clock_paths.rst) |
| max transition, clock | 60 ps on every clock net (the SDC's `-clock_path` limit, which sign-off's `electrical` does not apply) | 55.7 ps at SS, 49.0 ps TT, 46.7 ps FF, every pin of both trees (own check on sign-off's extraction; 1.7: 62.1 ps at SS on 14 register clock pins); register clock pins 47.2 ps at SS (own check), 34.2 ps at TT (sign-off `clocks`) | 55.8 ps at SS, 49.0 ps TT, 46.7 ps FF (own check) | 55.8 ps at SS, 49.0 ps TT, 46.7 ps FF (own check) | [l12](runs/l12_clock_paths.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 80.9 mW, SRAMs 61.1 mW of it (estimate) | 80.9 mW | 80.8 mW | [l12](runs/l12_clock_paths.rst) |
| standard-cell power (`cell_power_mw`) | <= 18.0 mW (release 1.4 goal) | **19.82 mW, open** (1.7: 19.52) | **19.83 mW, open** (1.7: 19.53) | **19.78 mW, open** (1.7: 19.49) | [a02](runs/a02_repair_recovery.rst), [l12](runs/l12_clock_paths.rst) |
| standard-cell area (`cell_area_um2`) | <= 8,900 um2 (release 1.4 goal) | **9,253.5 um2, open** (1.7: 9,150.2) | **9,262.9 um2, open** (1.7: 9,160.2) | **9,262.9 um2, open** | [a02](runs/a02_repair_recovery.rst), [l12](runs/l12_clock_paths.rst) |
| static IR drop per rail | <= 3% | 1.26% (VDD, 8.8 mV), with 3 mW a bank and 1 mW a table (estimate) | 1.26% | 1.26% | [l12](runs/l12_clock_paths.rst) |
| SLVT share of cells | <= 25% | 3.65% (1.7: 1.70%) (own check) | 3.66% (own check) | 3.66% (own check) | [l12](runs/l12_clock_paths.rst) |
| hold buffers, share of cell area | < 10% | 6.20% (8,942 buffers; 1.7: 6.07%) (own check) | 6.27% (9,064, own check) | 6.27% (own check) | [l12](runs/l12_clock_paths.rst) |
| ECO changes | <= 4% of instances | | 0.29% (sign-off's count; 149 cells added, 24 resized, 4 moved); no spare changed | none: 0 cells added, removed, resized or moved; 114 nets rerouted against a goal of at most 118 | [l12](runs/l12_clock_paths.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.7 um, 95th percentile 15.6 um, reach 25.7 um (own check) | unchanged, no spare touched | 65 spares used in 13 clusters, the rest free (fix report) | [l12](runs/l12_clock_paths.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 62,054 routed (1.7: 61,635), 2,088 of them spares | 62,203 routed | 62,203 routed | [l12](runs/l12_clock_paths.rst) |
| utilization (cells, taps and macros over the core) | 53% +/- 1 | 53.17% (1.7: 53.01%) | 53.19% | 53.19% | [l12](runs/l12_clock_paths.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l12](runs/l12_clock_paths.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`), `reset_repeat` and `ref_seven_later` among them | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [r11](runs/r11_repeated_resets.rst), [f01](runs/f01_fix_bench.rst) |
| resynchronization, reset edges, shadow reset, resets with tables ahead, repeated resets (`make bench-faults`, 26 runs on RTL) | all pass, each failing on the RTL before its mend | 26 of 26 pass; the 6 `reset_repeat` runs fail on 65a8596's RTL, the runs of releases 1.5 and 1.6 on theirs | same RTL | 26 of 26 pass with the patched bench on the patched RTL (`make fix-bench-faults`) | [r10](runs/r10_reset_stale_starts.rst), [r11](runs/r11_repeated_resets.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | 13 of 13 runs and every SRAM edge out of reset an access on the patched RTL (`make fix-gating`) | [r06](runs/r06_gating_checks.rst), [f01](runs/f01_fix_bench.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93.3% (28 of 30), 80% (16 of 20); survivor 110 is release 1.5's survivor 108, which `make bench-faults` caught there (not planted again) | same RTL | 93.3% (28 of 30), 80% (16 of 20), the patched bench on the patched RTL | [r11](runs/r11_repeated_resets.rst) |
| RTL coverage, lines and branches | >= 90% | 99.3%, 99.3% | same RTL | 99.3%, 99.3% (patched RTL) | [l12](runs/l12_clock_paths.rst) |
| equivalence | proved | RTL to netlist, the split clock gates' registers' clocks among them | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [l12](runs/l12_clock_paths.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l12](runs/l12_clock_paths.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating, M1 to M6 of
the spares and the fix revision, and R1 to R6 of the repair recovery; the reference model, RTL and self-checking
bench with internal checks, the clock-gating checks and formal proofs for the mutant survivors; constraints of
both modes for every revision; synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with
the gates and the trunk's own rows, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout
(run 46); the RTL mend of release 1.7 in every revision (the window after a core reset counted from the first
table after it, and the discard of a start of slot seven later that came in before the slot's first IFFT beat),
with runs that fail on the RTL before it and pass after it at `FIFO_DEPTH` 4 and 12
([runs/r11_repeated_resets.rst](runs/r11_repeated_resets.rst)), and the mends of releases 1.6 and 1.5
([runs/r10_reset_stale_starts.rst](runs/r10_reset_stale_starts.rst),
[runs/r09_resync_and_reset_edges.rst](runs/r09_resync_and_reset_edges.rst)); the SDC's 60 ps limit on clock
paths, which sign-off's `electrical` check does not apply, at every pin of both clock trees at SS, TT and FF in all
three revisions, by a project check that extracts as sign-off does and reads sign-off's figure at every pin at SS
([runs/l11_clock_transition.rst](runs/l11_clock_transition.rst),
[runs/l12_clock_paths.rst](runs/l12_clock_paths.rst)); the stepping and the fix revision on the new
base, the fix's change traced to the new synthesized netlist (47 gates, 114 nets rerouted) and proved equal
to the synthesis of its patched RTL and to the patched RTL; every target of the specification in every revision;
the attribution of every repair cell and the repair recovery of release 1.4
([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst),
[runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)); the fix's patched bench and gating checks on the
patched RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the hand-off views and integration notes on run 46
([doc/integration.rst](doc/integration.rst), [runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); releases
1.7 to 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)).

Open: the goals of release 1.4, `cell_power_mw` at most 18.0 mW and `cell_area_um2` at most 8,900 um2, are missed
in all three revisions (19.82 mW and 9,253.5 um2 in the base) after the three attempts of release 1.4: repair
recovery, placement and repair priced for power, and clock gates from synthesis on the enable registers
([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). They stand in `signoff/pending`, so each level
ends `SIGNOFF OPEN` and the release bars are not met. What is left is the switching of the crossbar, mapper and
drain wires and the free-running clocks of about 2,700 enable registers. Release 1.7's synthesized netlist takes
about 1,950 more slew and setup buffers (about 160 um2) from the same layout flow than release 1.6's (run 42's base
against run 40, which has release 1.6's RTL and the new clock tree); where they sit was not traced. Release 1.8's
layout adds 103 um2 and 0.30 mW to release 1.7's, 18.9 um2 of it the 27 split clock gates; the rest was not traced.
`signoff/pending` also holds the fix level's early-only row: the false path to `scan_out*` matches nothing in the
synthesis of the patched RTL, which has no scan chains; whole runs judge it on the stitched layout, where it
passes. The worst clock net is the trunk's east branch, 55.7 ps at SS against the 60 ps limit; the span above
which a leaf gate is split (50 um) was not tried at other values. The streams' realignment is not promised after
more than two lost tables in a row, or after a table lost between a core reset and the first IFFT beat after it,
as the interface states, and no run tries lost tables together with core resets; no bench source has to drop
words at a release (the model alone checks that rule), and no reset comes inside a table on `desc_`. Sign-off's
bench takes twelve runs at most, so its gate simulation, coverage and mutants see only the runs of `design.json`;
`core_reset`, the second `backpressure` seed and the other runs of `make bench-faults` run on RTL only. Sign-off
counts mutant 110 (the reset term of the PUCCH FIFO's `tready`, release 1.5's survivor 108) as a survivor, which
`make bench-faults` caught when it was planted in release 1.5. The shadow's reset run models one split of the
reset at one commit; no stale start of slot is tried on `pucch_`; the sources' window is held by the same code in
the model and the bench. The views' timing read-back agrees with sign-off's hold to 0.1 ps and its setup within 1.1 ps but at SS in the
base and the stepping, where it reads 2.6 and 2.8 ps more margin on an input port's path (not traced), and `make
views-faults` was not run on release 1.8's views. No end of the fix needed hold repair, so repair with spare buffers was not
exercised; the kit has no antenna rules, so antennas met by routing alone are not judged. Clusters in the nearly
empty southwest corner are up to 110 um from the ungated leaf net that they name for a future spare flop. From
release 1.2: the harnesses of the proofs for survivors 96 and 97 repeat the top level's wiring of the blocks that
they hold, and the proof for survivor 19 takes the memory's step from its write pin to its read bit from the
memory's behaviour, not proved ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
[runs/r07_mutants_release_1_2.rst](runs/r07_mutants_release_1_2.rst)).

## Known issues

Limits that sign-off's command does not judge on this design, by the names of its items. A miss among them is
listed here, not in `signoff/pending`.

| Item | What sign-off leaves out | Release 1.8 (run 46) |
|---|---|---|
| `udine_ulgb:electrical:slew/func/SS`, `udine_ulgb:electrical:slew/shift/SS` | the SDC's 60 ps limit on clock paths (`set_max_transition -clock_path 60 [all_clocks]`); the item applies the 100 ps data limit to every pin | met: every pin of both clock trees within 55.7 ps at SS, in both modes (one tree); `checks/clock_slew.py` in `make checks` |
| `udine_ulgb_eco:electrical:slew/func/SS`, `udine_ulgb_eco:electrical:slew/shift/SS` | the same, beside the 80 ps data limit | met: 55.8 ps at SS |
| `udine_ulgb_fix:electrical:slew/func/SS`, `udine_ulgb_fix:electrical:slew/shift/SS` | the same, beside the 80 ps data limit | met: 55.8 ps at SS |

No miss is open among them. The project's check extracts with sign-off's method and, on run 46's base, read the
same figure as sign-off's own parasitics at each of the 13,026 clock pins at SS; TT and FF were not compared pin by
pin ([runs/l12_clock_paths.rst](runs/l12_clock_paths.rst)).

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks, the clock-gating
checks with the reset case, the SRAM edge count on the workload, the map_groups case, the two bench runs that sign-off does not take and the formal proofs for
mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
builds synthesis through global placement with the spare clusters, and runs the floorplan and scan check, the
equivalence check of the placed netlist and the early sign-off on the placed layout. For the fix revision it
applies the patches to copies, runs the patched bench on the patched RTL (`make fix-function`) and the early
sign-off on the synthesis of the patched RTL (`make fix-early`), and the clock-gating checks and SRAM edge count
on the patched RTL (`make fix-gating`). It runs the 26 runs of `make bench-faults` on the RTL and, with the
patched bench, on the patched RTL (`make fix-bench-faults`). It ends with a count of passed and failed steps.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/udine_ulgb/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, spare clusters, scan stitching, placement, and the floorplan check |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed layout |
| `make eco` | the stepping on the routed base, to its GDS, with its change and slack report |
| `make fix-sources`, `make fix-synth` | the fix revision's patched RTL, model and bench in `build/udine_ulgb_fix/src`, and the synthesis of the patched RTL |
| `make fix` | the fix revision on the stepping's routed database: spares mapped, nets rerouted and checked, GDS, pictures and `make fix-report` |
| `make signoff` | every level from the netlist to GDS, sign-off of each (stepping, fix, then base) and the project's checks on each; prints one verdict line per level and fails on a miss of any |
| `make views` | the hand-off views of all three revisions, each read back by the program that uses it |
| `make checks`, `make spare-map` | the project's own checks of the final layout (the spare map among them), and the hold buffers by class |
| `make power-groups POWER_REPORT=DIR` | the workload power of a sign-off run by class and unit |
| `make repair-classes DEF=FILE` | every standard cell of a layout by the step that added it, with the net and the asking slew of each repair cell |
| `make diagnostic` | the diagnostic build: a placement with electrical repair at the limits alone, through the tree, routing and sign-off's timing |
| `make bench-faults`, `make fix-bench-faults` | the resynchronization, reset-edge, shadow-reset, reset-with-tables-ahead and repeated-reset runs on RTL, at FIFO depths 4 and 12, for the base and the fix revision |
| `make ci` | every check of a landing |

Every layout stage is redone when the content of its inputs, the settings or the program's version changes, and
`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their versions and the step
each runs. It also uses Verilator, OpenROAD and OpenSTA (the parasitic extraction of the stepping's rounds and of the fix report, pictures and view read-back), KLayout, SymbiYosys with
Yosys, ABC and Yices (the formal proofs), Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts from
`$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, internal checks, and the memory and clock-gate simulation models |
| `model/` | Python reference model |
| `tests/` | model self-test, formal proofs; `tests/cases/` holds the generated vectors with their generator |
| `constraints/` | SDC by mode, for the base and the stepping, which the fix revision keeps |
| `flow/` | layout stages and the floorplan, pin and macro scripts |
| `eco/` | the stepping's ECO on the routed base; `eco/fix/` the fix revision's patches, gate-level change and script |
| `views/` | hand-off views and their read-back |
| `checks/` | the project's own checks and the CI runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of the three levels, the locked limits and the pending list |
| `runs/` | run table and records |
