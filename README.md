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

![Routed base layout of release 1.4 (run 28): banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/a02_routed.png)

**Release 1.4: every target is met in all three revisions; the two new goals of standard-cell power and area are open.**
Run 28, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at commit 96d40fe, ended
`SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`, `SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals` and
`SIGNOFF OPEN udine_ulgb: 27 passed; open: goals`, and every project check passed on the three layouts. Run 29
repeated it from a clean checkout at b9b650c with the release bars and the record compared: each level failed the release bars on the two open goals alone (`SIGNOFF FAIL udine_ulgb_eco: 29 passed; failed: goals`, the same for the fix with 29 passed and the base with 28), the record was equal at every level (18 of 18, 17 of 17 and 17 of 17 items), and its DEF and netlist files equal run 28's byte for byte
([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst)). Release 1.4 takes repair cells that no limit needs
out of the flow, with no change of function: the placement's estimate prices long wires at the layers they route
on, and a power recovery on the routed database gives the slack above a 20 ps floor to area and power
([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst),
[runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). The base's standard cells fell from 20.25 to
19.66 mW and from 9,191.3 to 9,054.7 um2, against goals of 18.0 mW and 8,900 um2, which three attempts missed
and `signoff/pending` lists for all three levels. The RTL stays frozen at 407345f and the synthesis is release
1.3's; the fix's RTL, model and bench changes are patches in `eco/fix/` that make applies to copies. Every SRAM
part of a power or timing figure is an estimate on the kit's abstract views. Release 1.3 (commit cb5fff0, runs
26, 26b and 27) and earlier releases are described in the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 28 (commit 96d40fe), at eight threads from a clean checkout with `build/`
empty, unless the row says otherwise; the release 1.3 figure (runs 26 and 26b) stands in parentheses where it moved.
Timing is on sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM
views, so every timing figure that crosses an SRAM is an estimate. The stepping and the fix are timed with 10 ps
of hold uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +8.5 ps (SS; 1.3: +74.4), +146.9 ps (TT), +201.5 ps (FF) | +8.5 ps (SS; 1.3: +74.3), +146.9 ps (TT), +201.5 ps (FF) | +8.5 ps (SS; 1.3: +74.4), +146.9 ps (TT), +201.5 ps (FF) | [l06](runs/l06_clean_rebuilds.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +22.8 ps (SS), +14.1 ps (TT), +7.6 ps (FF; 1.3: +6.4) | +17.8 ps (SS), +11.2 ps (TT), +6.0 ps (FF) | +17.8 ps (SS), +11.2 ps (TT), +6.0 ps (FF) | [l06](runs/l06_clean_rebuilds.rst) |
| setup, scan shift at 100 MHz | >= 0 | +683.2 ps (SS; 1.3: +708.3) | +683.2 ps (SS) | +683.2 ps (SS) | [l06](runs/l06_clean_rebuilds.rst) |
| the fix's own ends and nets | stepping's limits | | | new nets 68.7 ps, touched nets 68.9 ps at SS (1.3: 61.4 and 73.4) | [a02](runs/a02_repair_recovery.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 341.7 ps, 68.8 ps at SS (own check; 1.3: 331.0, 65.9); sign-off's mean arrival 316.1 ps (1.3: 305.3) | 341.7 ps, 68.8 ps (own check); tree unchanged (frozen check) | 341.7 ps, 68.8 ps (own check); tree unchanged (frozen check) | [l06](runs/l06_clean_rebuilds.rst) |
| port registers around the mean arrival | within 47 ps | 28.5 ps (1.3: 35.5) | 28.5 ps | 28.5 ps | [l06](runs/l06_clean_rebuilds.rst) |
| max transition, data and clock | 100 ps (stepping and fix 80 ps), 60 ps | met at every corner (sign-off `electrical`); clock 47.0 ps | met | met | [l06](runs/l06_clean_rebuilds.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 80.8 mW (1.3: 81.3), SRAMs 61.1 mW of it (estimate) | 80.8 mW | 80.7 mW | [a02](runs/a02_repair_recovery.rst) |
| standard-cell power (`cell_power_mw`) | <= 18.0 mW (release 1.4 goal) | **19.66 mW, open** (1.3: 20.25) | **19.67 mW, open** (1.3: 20.3) | **19.62 mW, open** (1.3: 20.2) | [a02](runs/a02_repair_recovery.rst) |
| standard-cell area (`cell_area_um2`) | <= 8,900 um2 (release 1.4 goal) | **9,054.7 um2, open** (1.3: 9,191.3) | **9,062.1 um2, open** (1.3: 9,205) | **9,062.1 um2, open** | [a02](runs/a02_repair_recovery.rst) |
| static IR drop per rail | <= 3% | 1.25% (8.7 mV; 1.3: 1.28%), with 3 mW a bank and 1 mW a table (estimate) | 1.25% | 1.25% | [l06](runs/l06_clean_rebuilds.rst) |
| SLVT share of cells | <= 25% | 1.23% (own check; 1.3: 2.58%) | 1.24% (own check) | 1.24% (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| hold buffers, share of cell area | < 10% | 6.42% (8,964 buffers, own check; 1.3: 5.85%) | 6.49% (9,085, own check) | 6.49% (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| ECO changes | <= 4% of instances | | 0.23% (sign-off's count; 125 hold buffers added, 9 resized; 1.3: 0.49%); no spare changed (own count) | none: 0 cells added, removed, resized or moved; 124 nets rerouted against a goal of 124 | [a02](runs/a02_repair_recovery.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.6 um, 95th percentile 15.7 um, reach 25.7 um (own check) | unchanged, no spare touched | 68 spares used in 15 clusters, the rest free (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 59,424 routed (1.3: 62,941), 2,088 of them spares | 59,549 routed | 59,549 routed | [a02](runs/a02_repair_recovery.rst) |
| utilization (cells, taps and macros over the core) | 53% +/- 1 | 52.85% (1.3: 53.07%) | 52.86% | 52.86% | [l06](runs/l06_clean_rebuilds.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l06](runs/l06_clean_rebuilds.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`) | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [l06](runs/l06_clean_rebuilds.rst), [f01](runs/f01_fix_bench.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | 13 of 13 runs and every SRAM edge out of reset an access on the patched RTL (`make fix-gating`) | [r06](runs/r06_gating_checks.rst), [f01](runs/f01_fix_bench.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93.3% (28 of 30; 1.3: 27), 85% (17 of 20); survivor 0 caught | same RTL | 93.3% (28 of 30), 85% (17 of 20), the patched bench on the patched RTL | [r08](runs/r08_survivor_0.rst), [f01](runs/f01_fix_bench.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | same RTL | 99.2%, 99.3% (patched RTL) | [l06](runs/l06_clean_rebuilds.rst) |
| equivalence | proved | RTL to netlist | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [l06](runs/l06_clean_rebuilds.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l06](runs/l06_clean_rebuilds.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating, M1 to M6 of
the spares and the fix revision, and R1 to R6 of the repair recovery; the reference model, RTL and self-checking
bench with internal checks, the clock-gating checks and formal proofs for the mutant survivors; constraints of
both modes for every revision; synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with
the gates, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout (run 28); the attribution
of every repair cell to the step that added it, with the diagnostic build and its correlation
([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst)); the repair recovery of release 1.4, with the
trial stepping at 0.23% and no spare touched ([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)); the
stepping and the fix revision on the new base, the fix with 124 nets rerouted, proved equal to the synthesis of
its patched RTL; every target of the specification in every revision; sign-off's mutant 0, caught by the new third
slot of `dmrs_ptrs_one` in the base and the fix ([runs/r08_survivor_0.rst](runs/r08_survivor_0.rst)); the fix's
patched bench with traffic on the reset value after a core reset alone and a commit without a write after a ring
reset alone, each seen to fail on the base's RTL, and the clock-gating checks and SRAM edge count on the patched
RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the hand-off views and integration notes
([doc/integration.rst](doc/integration.rst)); releases 1.3 to 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)).

Open: the goals of release 1.4, `cell_power_mw` at most 18.0 mW and `cell_area_um2` at most 8,900 um2, are missed
in all three revisions (best 19.66 mW and 9,054.7 um2 in the base) after three attempts: repair recovery,
placement and repair priced for power, and clock gates from synthesis on the enable registers
([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). They stand in `signoff/pending`, so each level
ends `SIGNOFF OPEN` and the release bars are not met. What is left is the switching of the crossbar, mapper and
drain wires and the free-running clocks of about 2,700 enable registers. The recovery leaves the base +8.5 ps of
setup slack at SS, against +74.4 ps in release 1.3. `signoff/pending` also holds the fix level's early-only row:
the false path to `scan_out*` matches nothing in the synthesis of the patched RTL, which has no scan chains; whole
runs judge it on the stitched layout, where it passes. No register was cloned and no synthesis setting changed,
and the asking slack of the new base's repair cells was not tabled. No end of the fix needed hold repair, so repair
with spare buffers was not exercised; the kit has no antenna rules, so antennas met by routing alone are not
judged. Clusters in the nearly empty southwest corner are up to 110 um from the ungated leaf net that they name for
a future spare flop. The fix's commit without a write after a ring reset alone was seen to fail only on the base's
RTL, with no fault planted that only it would catch. From release 1.2: the harnesses of the proofs for survivors 96
and 97 repeat the top level's wiring of the blocks that they hold, and the proof for survivor 19 takes the memory's
step from its write pin to its read bit from the memory's behaviour, not proved
([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
[runs/r07_mutants_release_1_2.rst](runs/r07_mutants_release_1_2.rst)).

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks, the clock-gating
checks with the reset case, the SRAM edge count on the workload, the map_groups case and the formal proofs for
mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
builds synthesis through global placement with the spare clusters, and runs the floorplan and scan check, the
equivalence check of the placed netlist and the early sign-off on the placed layout. For the fix revision it
applies the patches to copies, runs the patched bench on the patched RTL (`make fix-function`) and the early
sign-off on the synthesis of the patched RTL (`make fix-early`), and the clock-gating checks and SRAM edge count
on the patched RTL (`make fix-gating`). It ends with a count of passed and failed steps.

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
