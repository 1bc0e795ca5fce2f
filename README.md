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

![Routed base layout of release 1.5 (run 31): banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l09_routed.png)

**Release 1.5: every target is met in all three revisions; the two goals of standard-cell power and area stay open.**
Release 1.5 mends three faults of the RTL that the ports showed, in every revision: a start of slot left in a
stream is now discarded from the next slot start on every stream, owed or not, instead of waiting up to 16 slots
for the stream's next allocation; every input `tready`, `ifft_tvalid` and `ring_out_valid` is low from the moment
its reset is asserted; and the configuration shadow that crosses to the core has no reset, so a ring reset at the
edge that raises the request can no longer hand the core reset values
([runs/r09_resync_and_reset_edges.rst](runs/r09_resync_and_reset_edges.rst)). The RTL is that of commit b0c11a1,
the interface states the new rules (doc/interface.rst), and the three revisions were laid out again from it
([runs/l09_release_1_5.rst](runs/l09_release_1_5.rst)). Run 31, one `make signoff SIGNOFF_FLAGS=--record
THREADS=8` from a clean checkout at commit ff5c54b, ended `SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`,
`SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals` and `SIGNOFF OPEN udine_ulgb: 27 passed; open: goals`, and
every project check passed on the three layouts but the spare map check on the fix layout. That check's cone walk
stopped at the fix's own wired spares; it was mended (ae7a242) and passes on run 31's fix layout. The standard
cells take 19.72 mW and 9,031.4 um2 in the base, against goals of 18.0 mW and 8,900 um2, which three attempts in
release 1.4 missed and `signoff/pending` lists for all three levels. The fix revision's change now names the new
synthesized netlist's nets and needs four gates fewer, since the shadow has no reset value to change; release
1.4's change (51 gates, on release 1.4's stepping) runs at commit faba37d. Every SRAM part of a power or timing figure is an estimate on the kit's
abstract views. Release 1.4 (commit 96d40fe, runs 28 and 29) and earlier releases are described in the
[release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 31 (commit ff5c54b), at eight threads from a clean checkout with `build/`
empty, unless the row says otherwise; the release 1.4 figure (run 28) stands in parentheses where it moved.
Timing is on sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM
views, so every timing figure that crosses an SRAM is an estimate. The stepping and the fix are timed with 10 ps
of hold uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +1.5 ps (SS; 1.4: +8.5), +154.1 ps (TT), +209.9 ps (FF) | +1.5 ps (SS), +154.0 ps (TT), +209.9 ps (FF) | +0.4 ps (SS), +153.8 ps (TT), +209.7 ps (FF) | [l09](runs/l09_release_1_5.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +22.0 ps (SS), +13.0 ps (TT), +7.8 ps (FF) | +19.6 ps (SS), +11.8 ps (TT), +6.1 ps (FF) | +19.6 ps (SS), +11.8 ps (TT), +6.1 ps (FF) | [l09](runs/l09_release_1_5.rst) |
| setup, scan shift at 100 MHz | >= 0 | +769.4 ps (SS; 1.4: +683.2) | +769.4 ps (SS) | +769.1 ps (SS) | [l09](runs/l09_release_1_5.rst) |
| the fix's own ends and nets | stepping's limits | | | new nets 57.1 ps, touched nets 78.6 ps at SS (1.4: 68.7 and 68.9) | [l09](runs/l09_release_1_5.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 336.9 ps, 68.8 ps at SS (own check; 1.4: 341.7, 68.8); sign-off's mean arrival at the port registers 314.6 ps | 336.9 ps, 68.8 ps (own check); tree unchanged (frozen check) | 336.9 ps, 68.8 ps (own check); tree unchanged (frozen check) | [l09](runs/l09_release_1_5.rst) |
| port registers around the mean arrival | within 47 ps | 24.3 ps (1.4: 28.5) | 24.3 ps | 24.4 ps | [l09](runs/l09_release_1_5.rst) |
| max transition, data and clock | 100 ps (stepping and fix 80 ps), 60 ps | met at every corner (sign-off `electrical`), worst data pin 99.4 ps at SS; clock 49.9 ps (TT) | met, worst 75.5 ps | met, worst 78.6 ps | [l09](runs/l09_release_1_5.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 80.8 mW, SRAMs 61.1 mW of it (estimate) | 80.8 mW | 80.7 mW | [l09](runs/l09_release_1_5.rst) |
| standard-cell power (`cell_power_mw`) | <= 18.0 mW (release 1.4 goal) | **19.72 mW, open** (1.4: 19.66) | **19.73 mW, open** (1.4: 19.67) | **19.69 mW, open** (1.4: 19.62) | [a02](runs/a02_repair_recovery.rst) |
| standard-cell area (`cell_area_um2`) | <= 8,900 um2 (release 1.4 goal) | **9,031.4 um2, open** (1.4: 9,054.7) | **9,043.3 um2, open** (1.4: 9,062.1) | **9,043.3 um2, open** | [a02](runs/a02_repair_recovery.rst) |
| static IR drop per rail | <= 3% | 1.23% (8.6 mV; 1.4: 1.25%), with 3 mW a bank and 1 mW a table (estimate) | 1.23% | 1.23% | [l09](runs/l09_release_1_5.rst) |
| SLVT share of cells | <= 25% | 1.29% (own check; 1.4: 1.23%) | 1.29% (own check) | 1.29% (own check) | [l09](runs/l09_release_1_5.rst) |
| hold buffers, share of cell area | < 10% | 5.84% (8,175 buffers, own check; 1.4: 6.42%) | 5.95% (8,353, own check) | 5.95% (own check) | [l09](runs/l09_release_1_5.rst) |
| ECO changes | <= 4% of instances | | 0.37% (sign-off's count; 190 cells added, 179 of them hold buffers, 22 resized; 1.4: 0.23%); no spare changed (own count) | none: 0 cells added, removed, resized or moved; 118 nets rerouted against a goal of 118 | [l09](runs/l09_release_1_5.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.4 um, 95th percentile 15.7 um, reach 25.7 um (own check) | unchanged, no spare touched | 64 spares used in 17 clusters, the rest free (own check, after ae7a242) | [l09](runs/l09_release_1_5.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 59,336 routed (1.4: 59,424), 2,088 of them spares | 59,526 routed | 59,526 routed | [l09](runs/l09_release_1_5.rst) |
| utilization (cells, taps and macros over the core) | 53% +/- 1 | 52.81% (1.4: 52.85%) | 52.83% | 52.83% | [l09](runs/l09_release_1_5.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l09](runs/l09_release_1_5.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`) | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [l09](runs/l09_release_1_5.rst), [f01](runs/f01_fix_bench.rst) |
| resynchronization, reset edges, shadow reset (`make bench-faults`, 14 runs on RTL) | all pass, each failing on the RTL before the mends | 14 of 14 pass; 14 of 14 fail on faba37d's RTL | same RTL | 14 of 14 pass with the patched bench on the patched RTL (`make fix-bench-faults`) | [r09](runs/r09_resync_and_reset_edges.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | 13 of 13 runs and every SRAM edge out of reset an access on the patched RTL (`make fix-gating`) | [r06](runs/r06_gating_checks.rst), [f01](runs/f01_fix_bench.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93.3% (28 of 30), 80% (16 of 20; 1.4: 85%); new survivor 108 caught by `make bench-faults` | same RTL | 93.3% (28 of 30), 80% (16 of 20), the patched bench on the patched RTL | [l09](runs/l09_release_1_5.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | same RTL | 99.2%, 99.3% (patched RTL) | [l09](runs/l09_release_1_5.rst) |
| equivalence | proved | RTL to netlist | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [l09](runs/l09_release_1_5.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l09](runs/l09_release_1_5.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating, M1 to M6 of
the spares and the fix revision, and R1 to R6 of the repair recovery; the reference model, RTL and self-checking
bench with internal checks, the clock-gating checks and formal proofs for the mutant survivors; constraints of
both modes for every revision; synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with
the gates, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout (run 31); the three RTL
mends of release 1.5 in every revision, each with runs that fail on the RTL before it and pass after it
([runs/r09_resync_and_reset_edges.rst](runs/r09_resync_and_reset_edges.rst)); the stepping and the fix revision on
the new base, the fix's change traced to the new synthesized netlist (47 gates, 118 nets rerouted) and proved
equal to the synthesis of its patched RTL ([runs/l09_release_1_5.rst](runs/l09_release_1_5.rst)); the base's last
slew rounds on sign-off's extraction, vias included; every target of the specification in every revision; the
twelve clarifications of the interface (doc/interface.rst); the attribution of every repair cell and the repair
recovery of release 1.4 ([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst),
[runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)); the fix's patched bench and gating checks on the
patched RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the hand-off views and integration notes
([doc/integration.rst](doc/integration.rst)); releases 1.4 to 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)).

Open: the goals of release 1.4, `cell_power_mw` at most 18.0 mW and `cell_area_um2` at most 8,900 um2, are missed
in all three revisions (19.72 mW and 9,031.4 um2 in the base) after the three attempts of release 1.4: repair
recovery, placement and repair priced for power, and clock gates from synthesis on the enable registers
([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). They stand in `signoff/pending`, so each level
ends `SIGNOFF OPEN` and the release bars are not met. What is left is the switching of the crossbar, mapper and
drain wires and the free-running clocks of about 2,700 enable registers. The setup margin at SS is thin: +1.5 ps in
the base and the stepping and +0.4 ps in the fix, on the path from `ifft_tready` to the drain's output register
(1.4: +8.5 ps). The fix reads a touched net at 78.6 ps against 80 ps. Run 31's `make signoff` ended with an error
from the fix layout's spare map check, mended afterwards and passed on that layout alone, not in a whole run.
`signoff/pending` also holds the fix level's early-only row: the false path to `scan_out*` matches nothing in the
synthesis of the patched RTL, which has no scan chains; whole runs judge it on the stitched layout, where it
passes. The runs of `make bench-faults` run on RTL only: sign-off's bench takes twelve runs at most, so its gate
simulation, coverage and mutants do not see them, and sign-off counts mutant 108 (the reset term of the PUCCH
FIFO's `tready`) as a survivor, which `make bench-faults` catches. The shadow's reset run models one split of the
reset at one commit; no stale start of slot is tried on `ref_` or `pucch_`; the sources' window is held by the
same code in the model and the bench. No end of the fix needed hold repair, so repair with spare buffers was not
exercised; the kit has no antenna rules, so antennas met by routing alone are not judged. Clusters in the nearly
empty southwest corner are up to 110 um from the ungated leaf net that they name for a future spare flop. From
release 1.2: the harnesses of the proofs for survivors 96 and 97 repeat the top level's wiring of the blocks that
they hold, and the proof for survivor 19 takes the memory's step from its write pin to its read bit from the
memory's behaviour, not proved ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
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
on the patched RTL (`make fix-gating`). It runs the fourteen runs of `make bench-faults` on the RTL and, with the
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
| `make bench-faults`, `make fix-bench-faults` | the resynchronization, reset-edge and shadow-reset runs on RTL, at FIFO depths 4 and 12, for the base and the fix revision |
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
