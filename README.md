# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 60,000 standard cells, 222 clock gates, 116 clusters of spare
cells and 18 SRAM macros. Three revisions are delivered: the base; the stepping (`udine_ulgb_eco`), an ECO on the
base's routed database that raises the hold uncertainty from 5 to 10 ps and caps data transition at 80 ps instead
of 100 ps; and the fix revision (`udine_ulgb_fix`), a change of function made in the metal and via layers of the
stepping's routed database on spare cells, at the stepping's limits.

![Routed base layout of release 1.3: banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories, spare clusters framed](runs/l08_spares.png)

**Release 1.3: all three revisions are signed off.** Run 27, one `make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean checkout at commit cb5fff0, ended `SIGNOFF PASS udine_ulgb_eco: 30 passed`, `SIGNOFF PASS udine_ulgb_fix: 30 passed` and `SIGNOFF PASS udine_ulgb: 29 passed` with the release bars and the record compared at every level, and every project check passed on the three layouts. Run 26, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at commit 112624d, signed off the base and the stepping
with the spares in (`SIGNOFF PASS udine_ulgb: 27 passed`, `SIGNOFF PASS udine_ulgb_eco: 28 passed`) and failed the
fix on transition, which the fix script at 2ff861f answers; run 26b rebuilt the fix level at that commit and
signed it off with the record (`SIGNOFF PASS udine_ulgb_fix: 28 passed`) ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst),
[runs/f02_fix_layout.rst](runs/f02_fix_layout.rst)). The fix revision resets `PRIORITY` to 00000006, ranks PUSCH
above PUCCH at equal levels and reads `REVISION` (0x09) as 00000001, with 51 gates of a hand-written change and 17
tap buffers on spare cells, 123 nets rerouted on M2 to M5 and no cell added, removed, moved or resized. The base's
RTL stays frozen at 407345f; the fix's RTL, model and bench changes are patches in `eco/fix/` that make applies to
copies. The commits after cb5fff0 change run records, documents, the order of a case of the fix's patched bench
(d47f9fb, checked on the fix layout by sign-off's bench, coverage, mutant and gate runs), the fix's picture target
and the views' read-back script (1fdd8ee, with which `make views` passes 24 of 24 read-backs of the three
revisions). Every SRAM part of a power or timing figure is an estimate on the kit's abstract views. Release 1.2
(commit 97a60bd, runs 24 and 25) and 1.1 are described in the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 26 (base and stepping, commit 112624d) and run 26b (fix, commit 2ff861f), at
eight threads from a clean checkout with `build/` empty, unless the row says otherwise; run 27 repeated them at commit cb5fff0 with the record compared, with the same DEF and netlist files for the base and the stepping and the same netlist for the fix
([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst), [runs/l08_spare_cells.rst](runs/l08_spare_cells.rst),
[runs/f02_fix_layout.rst](runs/f02_fix_layout.rst)). Timing is on sign-off's extraction, in every mode at SS, TT
and FF, with 5% OCV and 10% on the typical-only SRAM views, so every timing figure that crosses an SRAM is an
estimate resting on those views. The stepping and the fix are timed with 10 ps of hold uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +74.4 ps (SS), +172.4 ps (TT), +224.8 ps (FF) | +74.3 ps (SS), +172.4 ps (TT), +224.8 ps (FF) | +74.4 ps (SS), +172.4 ps (TT), +224.8 ps (FF) | [l08](runs/l08_spare_cells.rst), [f02](runs/f02_fix_layout.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +21.7 ps (SS), +11.9 ps (TT), +6.4 ps (FF) | +17.0 ps (SS), +10.5 ps (TT), +6.0 ps (FF) | +17.0 ps (SS), +10.5 ps (TT), +6.0 ps (FF) | [l08](runs/l08_spare_cells.rst) |
| setup, scan shift at 100 MHz | >= 0 | +708.3 ps (SS) | +708.3 ps (SS) | +708.3 ps (SS) | [l06](runs/l06_clean_rebuilds.rst) |
| the fix's own ends and nets | stepping's limits | | | worst end setup +268.3 ps (SS, `keep[2]`; stepping +396.8), hold +25.2 ps (FF, `working[9]`; stepping +16.3); new nets 61.4 ps, touched nets 73.4 ps (SS) | [f02](runs/f02_fix_layout.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 331.0 ps, 65.9 ps at SS (own check; release 1.2: 344.5, 70.5); sign-off's mean arrival 305.3 ps, skew 66.3 ps | 331.0 ps, 65.9 ps (own check); tree unchanged (frozen check) | 331.0 ps, 65.9 ps (own check); tree unchanged (frozen check) | [l08](runs/l08_spare_cells.rst), [f02](runs/f02_fix_layout.rst) |
| port registers around the mean arrival | within 47 ps | 35.5 ps | 35.5 ps | 35.5 ps | [l06](runs/l06_clean_rebuilds.rst) |
| max transition, data and clock | 100 ps (stepping and fix 80 ps), 60 ps | data 83.8 ps (SS); clock pins 48.0 ps at TT | data 78.3 ps (SS); clock pins 50.4 ps at TT | data 78.3 ps (SS); clock pins 50.4 ps at TT | [l06](runs/l06_clean_rebuilds.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 81.3 mW, SRAMs 61.1 mW of it (estimate) | 81.4 mW | 81.3 mW | [l08](runs/l08_spare_cells.rst), [p02](runs/p02_power_release_1_2.rst) |
| standard-cell power (`cell_power_mw`) | <= 22 mW | 20.2 mW | 20.3 mW | 20.2 mW | [l08](runs/l08_spare_cells.rst) |
| static IR drop per rail | <= 3% | 1.28% (9.0 mV), with 3 mW a bank and 1 mW a table (estimate) | 1.28% | 1.28% | [l08](runs/l08_spare_cells.rst) |
| SLVT share of cells | <= 25% | 2.58% (own check) | 2.63% (own check) | 2.63% (own check) | [l08](runs/l08_spare_cells.rst) |
| hold buffers, share of cell area | < 10% | 5.85% (8,428 buffers, own check) | 5.99% (8,663, own check) | 5.99% (own check) | [l08](runs/l08_spare_cells.rst) |
| ECO changes | <= 4% of instances | | 0.49% (sign-off: 248 added, 61 resized, 2 moved); no spare changed (own count) | none: 0 cells added, removed, resized or moved; 123 nets rerouted against a goal of 123 | [l08](runs/l08_spare_cells.rst), [f02](runs/f02_fix_layout.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.6 um, 95th percentile 15.8 um, reach 25.7 um (own check) | unchanged, no spare touched | 68 spares used in 14 clusters, the rest free (own check) | [l08](runs/l08_spare_cells.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 62,941 routed, 2,088 of them spares | 63,189 routed | 63,189 routed | [l08](runs/l08_spare_cells.rst) |
| utilization (cells, taps and macros over the core) | 53% | 53.07% | 53.10% | 53.10% | [l08](runs/l08_spare_cells.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l06](runs/l06_clean_rebuilds.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`) | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [l06](runs/l06_clean_rebuilds.rst), [f01](runs/f01_fix_bench.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | not run on the patched RTL | [r06](runs/r06_gating_checks.rst), [p02](runs/p02_power_release_1_2.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | same RTL | 90% (27 of 30), 85% (17 of 20), the patched bench on the patched RTL with `config_split`'s new slots (run 26b's draw: 86.7%, 80% before them) | [r07](runs/r07_mutants_release_1_2.rst), [f01](runs/f01_fix_bench.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | same RTL | 99.2%, 99.3% (patched RTL) | [l06](runs/l06_clean_rebuilds.rst) |
| equivalence | proved | RTL to netlist | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [f02](runs/f02_fix_layout.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l06](runs/l06_clean_rebuilds.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating and M1 to M6 of
the spares and the fix revision; the reference model, RTL and self-checking bench with internal checks, the
clock-gating checks and formal proofs for the mutant survivors; constraints of both modes for every revision;
synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with the gates, routing and GDS of
the base, rebuilt by `make signoff` from a clean checkout and signed off (run 26, [runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst),
[runs/l08_spare_cells.rst](runs/l08_spare_cells.rst)); the spare map check, which holds every standard cell within
a spare's reach and three times the fix's count within reach of its logic; the stepping on the spare base, with
no spare touched; the fix revision, made on spares in the metal and via layers alone with every other net's wiring
held and M6 to M9 frozen, proved equal to the synthesis of its patched RTL and signed off at the stepping's limits
(runs 26b, [runs/f02_fix_layout.rst](runs/f02_fix_layout.rst)), with its patched bench, whose directed checks each
fail on the base's RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the workload power goals in every
revision; the hand-off views and integration notes ([runs/h01_handoff_views.rst](runs/h01_handoff_views.rst),
[doc/integration.rst](doc/integration.rst)); release 1.3 of all three revisions, whose run 27 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout at cb5fff0) ended `SIGNOFF PASS` at every level with the record compared; release 1.2 and 1.1 before it
([doc/release_notes.rst](doc/release_notes.rst)).

Open: `signoff/pending` holds one row, for the fix level's early sign-off only (CI's `make fix-early`): the false
path to `scan_out*` matches nothing in the synthesis of the patched RTL, which has no scan chains; whole runs
judge it on the stitched layout, where it passes. The fix level's mutant draw leaves the base's six survivors, five of them answered by the project's
proofs as on the base; survivor 0's answer, the map_groups case, does not kill the sign-off command's own mutant 0,
which stays open ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)). The patched bench no longer runs a
slot on the reset value copied after a core reset alone, nor a commit without a write after a ring reset alone
([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)), and the clock-gating checks and SRAM edge count were not run
on the patched RTL. No end of the fix needed hold repair, so repair with spare buffers was not exercised; the
kit has no antenna rules, so antennas met by routing alone are not judged. At the tree stage, on estimated wires,
the base's `clk` insertion reads 357.0 ps against 350 (release 1.2: 370.3); the routed figure that the target is
judged on is 331.0 ps ([runs/l08_spare_cells.rst](runs/l08_spare_cells.rst)). Clusters in the nearly empty
southwest corner are up to 110 um from the ungated leaf net that they name for a future spare flop. From release
1.2: the harnesses of the proofs for survivors 96 and 97 repeat the top level's wiring of the blocks that they
hold, and the proof for survivor 19 takes the memory's step from its write pin to its read bit from the memory's
behaviour, not proved ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
[runs/r07_mutants_release_1_2.rst](runs/r07_mutants_release_1_2.rst)).

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks, the clock-gating
checks with the reset case, the SRAM edge count on the workload, the map_groups case and the formal proofs for
mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
builds synthesis through global placement with the spare clusters, and runs the floorplan and scan check, the
equivalence check of the placed netlist and the early sign-off on the placed layout. For the fix revision it
applies the patches to copies, runs the patched bench on the patched RTL (`make fix-function`) and the early
sign-off on the synthesis of the patched RTL (`make fix-early`). It ends with a count of passed and failed steps.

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
