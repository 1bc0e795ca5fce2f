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

![Routed base layout of release 1.7 (run 42): banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l11_routed.png)

**Release 1.7: every target is met in all three revisions, every clock net within 60 ps among them; the two goals of standard-cell power and area stay open.**
Release 1.7 mends one more fault of the RTL in every revision. After several core resets in a row, the first slot
after the last reset could lie so far past a slot whose words a source still held within the window that a start
of slot of that passed slot carried the same 4-bit number as a slot seven ahead, and a later slot took the passed
slot's words. The window after a core reset now counts from the first table after it, and each stream's framing
discards a start of slot that reads 7 later and came in before the first IFFT beat of the table's slot, so the
streams realign at the first slot after any number of core resets
([runs/r11_repeated_resets.rst](runs/r11_repeated_resets.rst)). The RTL is that of commit 7891233 and the
interface states the rule (doc/interface.rst, Framing checks and resynchronization). Release 1.7 also brings every
clock net within the specification's 60 ps: the clock hub stands halfway between the trunk's branch buffers and
the SRAM clock feeds halfway to their SRAMs, and a project check, `checks/clock_slew.py`, reads every pin of both
clock trees at SS, TT and FF in all three revisions ([runs/l11_clock_transition.rst](runs/l11_clock_transition.rst)).
Run 42, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at commit 9d6a53e, ended
`SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`, `SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals` and `SIGNOFF OPEN udine_ulgb: 27 passed; open: goals`, and every project check passed on the three layouts. The standard cells take 19.52 mW and 9,150.2 um2 in the base, against goals of 18.0 mW and 8,900 um2,
which three attempts in release 1.4 missed and `signoff/pending` lists for all three levels. The fix revision's
change names the new synthesized netlist's nets; release 1.6's change (the nets of run 35's netlist) runs at
commit 65a8596, release 1.5's at commit e792f07 and release 1.4's (51 gates) at commit faba37d. Every SRAM part of
a power or timing figure is an estimate on the kit's abstract views. Release 1.6 (commit 23e70db, run 35) and
earlier releases are described in the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 42 (commit 9d6a53e), at eight threads from a clean checkout with `build/` empty,
unless the row says otherwise; the release 1.6 figure (run 35) stands in parentheses where it moved. Timing is on
sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so every
timing figure that crosses an SRAM is an estimate. The stepping and the fix are timed with 10 ps of hold
uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +8.2 ps (SS; 1.6: +24.4), +137.4 ps (TT), +197.6 ps (FF) | +7.5 ps (SS), +137.4 ps (TT), +197.6 ps (FF) | +7.5 ps (SS; 1.6: +23.8), +137.6 ps (TT), +196.2 ps (FF) | [l11](runs/l11_clock_transition.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +20.4 ps (SS), +13.2 ps (TT), +7.8 ps (FF) | +15.4 ps (SS), +11.7 ps (TT), +6.1 ps (FF) | +15.4 ps (SS), +11.7 ps (TT), +6.1 ps (FF) | [l11](runs/l11_clock_transition.rst) |
| setup, scan shift at 100 MHz | >= 0 | +740.3 ps (SS) | +740.3 ps (SS) | +740.3 ps (SS) | [l11](runs/l11_clock_transition.rst) |
| the fix's own ends and nets | stepping's limits | | | new nets 51.4 ps, touched nets 79.4 ps at SS (1.6: 57.7 and 68.1), fix report | [l11](runs/l11_clock_transition.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 329.9 ps, 72.4 ps at SS (own check; 1.6: 335.5, 60.5); sign-off's mean arrival at the port registers 301.0 ps | 329.9 ps, 72.3 ps (own check); tree unchanged (frozen check) | 329.9 ps, 72.3 ps (own check); tree unchanged (frozen check) | [l11](runs/l11_clock_transition.rst) |
| port registers around the mean arrival | within 47 ps | 26.5 ps (1.6: 27.8) | 26.5 ps | 26.5 ps | [l11](runs/l11_clock_transition.rst) |
| max transition, data | 100 ps (stepping and fix 80 ps) | met at every corner (sign-off `electrical`), worst 97.3 ps at SS | met, worst 76.6 ps | met, worst 79.5 ps at SS, an input of a spare that the fix wires | [l11](runs/l11_clock_transition.rst) |
| max transition, clock | 60 ps on every clock net | 58.7 ps at SS, 49.4 ps TT, 48.0 ps FF (own check of every pin of both trees; 1.6: `clock_trunk_east/A` 69.4 ps at TT, unchecked); register clock pins 46.3 ps at TT (sign-off `clocks`) | 58.7 ps at SS, 49.4 ps TT, 48.0 ps FF (own check) | 58.7 ps at SS (own check) | [l11](runs/l11_clock_transition.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 80.6 mW, SRAMs 61.1 mW of it (estimate) | 80.6 mW | 80.5 mW | [l11](runs/l11_clock_transition.rst) |
| standard-cell power (`cell_power_mw`) | <= 18.0 mW (release 1.4 goal) | **19.52 mW, open** (1.6: 19.45) | **19.53 mW, open** (1.6: 19.45) | **19.49 mW, open** (1.6: 19.41) | [a02](runs/a02_repair_recovery.rst) |
| standard-cell area (`cell_area_um2`) | <= 8,900 um2 (release 1.4 goal) | **9,150.2 um2, open** (1.6: 9,004.4) | **9,160.2 um2, open** (1.6: 9,021.8) | **9,160.2 um2, open** | [a02](runs/a02_repair_recovery.rst) |
| static IR drop per rail | <= 3% | 1.35% (VDD, 9.4 mV), with 3 mW a bank and 1 mW a table (estimate) | 1.35% | 1.35% | [l11](runs/l11_clock_transition.rst) |
| SLVT share of cells | <= 25% | 1.70% (1.6: 1.77%) (own check) | 1.72% (own check) | 1.72% (own check) | [l11](runs/l11_clock_transition.rst) |
| hold buffers, share of cell area | < 10% | 6.07% (8,864 buffers; 1.6: 6.21%) (own check) | 6.13% (8,980, own check) | 6.13% (own check) | [l11](runs/l11_clock_transition.rst) |
| ECO changes | <= 4% of instances | | 0.29% (sign-off's count; 150 cells added, 23 resized, 8 moved; 1.6: 0.51%); no spare changed | none: 0 cells added, removed, resized or moved; 114 nets rerouted against a goal of at most 118 | [l11](runs/l11_clock_transition.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.7 um, 95th percentile 15.5 um, reach 25.7 um (own check) | unchanged, no spare touched | 65 spares used in 13 clusters, the rest free (fix report) | [l11](runs/l11_clock_transition.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 61,635 routed (1.6: 59,638), 2,088 of them spares | 61,785 routed | 61,785 routed | [l11](runs/l11_clock_transition.rst) |
| utilization (cells, taps and macros over the core) | 53% +/- 1 | 53.01% (1.6: 52.77%) | 53.02% | 53.02% | [l11](runs/l11_clock_transition.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l11](runs/l11_clock_transition.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`), `reset_repeat` and `ref_seven_later` among them | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [r11](runs/r11_repeated_resets.rst), [f01](runs/f01_fix_bench.rst) |
| resynchronization, reset edges, shadow reset, resets with tables ahead, repeated resets (`make bench-faults`, 26 runs on RTL) | all pass, each failing on the RTL before its mend | 26 of 26 pass; the 6 `reset_repeat` runs fail on 65a8596's RTL, the runs of releases 1.5 and 1.6 on theirs | same RTL | 26 of 26 pass with the patched bench on the patched RTL (`make fix-bench-faults`) | [r10](runs/r10_reset_stale_starts.rst), [r11](runs/r11_repeated_resets.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | 13 of 13 runs and every SRAM edge out of reset an access on the patched RTL (`make fix-gating`) | [r06](runs/r06_gating_checks.rst), [f01](runs/f01_fix_bench.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93.3% (28 of 30), 80% (16 of 20); survivor 110 is release 1.5's survivor 108, which `make bench-faults` caught there (not planted again) | same RTL | 93.3% (28 of 30), 80% (16 of 20), the patched bench on the patched RTL | [r11](runs/r11_repeated_resets.rst) |
| RTL coverage, lines and branches | >= 90% | 99.3%, 99.3% | same RTL | 99.3%, 99.3% (patched RTL) | [l11](runs/l11_clock_transition.rst) |
| equivalence | proved | RTL to netlist | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [l11](runs/l11_clock_transition.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l11](runs/l11_clock_transition.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating, M1 to M6 of
the spares and the fix revision, and R1 to R6 of the repair recovery; the reference model, RTL and self-checking
bench with internal checks, the clock-gating checks and formal proofs for the mutant survivors; constraints of
both modes for every revision; synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with
the gates and the trunk's own rows, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout
(run 42); the RTL mend of release 1.7 in every revision (the window after a core reset counted from the first
table after it, and the discard of a start of slot seven later that came in before the slot's first IFFT beat),
with runs that fail on the RTL before it and pass after it at `FIFO_DEPTH` 4 and 12
([runs/r11_repeated_resets.rst](runs/r11_repeated_resets.rst)), and the mends of releases 1.6 and 1.5
([runs/r10_reset_stale_starts.rst](runs/r10_reset_stale_starts.rst),
[runs/r09_resync_and_reset_edges.rst](runs/r09_resync_and_reset_edges.rst)); the 60 ps limit on every clock net,
with a project check of every pin of both clock trees at SS, TT and FF in all three revisions
([runs/l11_clock_transition.rst](runs/l11_clock_transition.rst)); the stepping and the fix revision on the new
base, the fix's change traced to the new synthesized netlist (47 gates, 114 nets rerouted) and proved equal
to the synthesis of its patched RTL and to the patched RTL; every target of the specification in every revision;
the attribution of every repair cell and the repair recovery of release 1.4
([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst),
[runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)); the fix's patched bench and gating checks on the
patched RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the hand-off views and integration notes on run 42
([doc/integration.rst](doc/integration.rst), [runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); releases
1.6 to 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)).

Open: the goals of release 1.4, `cell_power_mw` at most 18.0 mW and `cell_area_um2` at most 8,900 um2, are missed
in all three revisions (19.52 mW and 9,150.2 um2 in the base) after the three attempts of release 1.4: repair
recovery, placement and repair priced for power, and clock gates from synthesis on the enable registers
([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). They stand in `signoff/pending`, so each level
ends `SIGNOFF OPEN` and the release bars are not met. What is left is the switching of the crossbar, mapper and
drain wires and the free-running clocks of about 2,700 enable registers. Release 1.7's synthesized netlist takes
about 1,950 more slew and setup buffers (about 160 um2) from the same layout flow than release 1.6's (run 42's base
against run 40, which has release 1.6's RTL and the new clock tree); where they sit was not traced.
`signoff/pending` also holds the fix level's early-only row: the false path to `scan_out*` matches nothing in the
synthesis of the patched RTL, which has no scan chains; whole runs judge it on the stitched layout, where it
passes. The worst clock net is a gated leaf net of the crossbar's data registers, 58.7 ps at SS against the
60 ps limit, which the tree builder makes and no attempt changed. The streams' realignment is not promised after
more than two lost tables in a row, or after a table lost between a core reset and the first IFFT beat after it,
as the interface states, and no run tries lost tables together with core resets; no bench source has to drop
words at a release (the model alone checks that rule), and no reset comes inside a table on `desc_`. Sign-off's
bench takes twelve runs at most, so its gate simulation, coverage and mutants see only the runs of `design.json`;
`core_reset`, the second `backpressure` seed and the other runs of `make bench-faults` run on RTL only. Sign-off
counts mutant 110 (the reset term of the PUCCH FIFO's `tready`, release 1.5's survivor 108) as a survivor, which
`make bench-faults` caught when it was planted in release 1.5. The shadow's reset run models one split of the
reset at one commit; no stale start of slot is tried on `pucch_`; the sources' window is held by the same code in
the model and the bench. The views' timing read-back agrees with sign-off within 0.2 ps but for the fix revision's setup at FF (1.2 ps), and `make views-faults` was not run on release 1.7's views. No end of the fix needed hold repair, so repair with spare buffers was not
exercised; the kit has no antenna rules, so antennas met by routing alone are not judged. Clusters in the nearly
empty southwest corner are up to 110 um from the ungated leaf net that they name for a future spare flop. From
release 1.2: the harnesses of the proofs for survivors 96 and 97 repeat the top level's wiring of the blocks that
they hold, and the proof for survivor 19 takes the memory's step from its write pin to its read bit from the
memory's behaviour, not proved ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
[runs/r07_mutants_release_1_2.rst](runs/r07_mutants_release_1_2.rst)).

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
