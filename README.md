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

![Routed base layout of release 1.6 (run 35): banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l10_routed.png)

**Release 1.6: every target is met in all three revisions; the two goals of standard-cell power and area stay open.**
Release 1.6 mends one more fault of the RTL in every revision. A core reset used to drop the next table and up to
`FIFO_DEPTH` one-word tables, so the first slot after the reset could lie so far past a start of slot that a
source still held that its 4-bit number read as a later or the current slot, and a passed slot's words went into
a later slot. The block now takes one table ahead of the slot whose output has begun (`desc_tready` is low from a
table's last word to the edge after the first IFFT beat of its slot), and the sources' window is one slot tighter,
so the streams realign at the first slot after a reset at every `FIFO_DEPTH`
([runs/r10_reset_stale_starts.rst](runs/r10_reset_stale_starts.rst)). The RTL is that of commit 51a66d0, the
interface states the new rules (doc/interface.rst, Descriptor tables and Framing checks), and the three revisions
were laid out again from it, with the clock trunk now routed first on rows of its own
([runs/l10_release_1_6.rst](runs/l10_release_1_6.rst)). Run 35, one `make signoff SIGNOFF_FLAGS=--record
THREADS=8` from a clean checkout at commit 23e70db, ended `SIGNOFF OPEN udine_ulgb_eco: 28 passed; open: goals`,
`SIGNOFF OPEN udine_ulgb_fix: 28 passed; open: goals` and `SIGNOFF OPEN udine_ulgb: 27 passed; open: goals`, and
every project check passed on the three layouts. The standard cells take 19.45 mW and 9,004.4 um2 in the base,
against goals of 18.0 mW and 8,900 um2, which three attempts in release 1.4 missed and `signoff/pending` lists for
all three levels. The fix revision's change names the new synthesized netlist's nets; release 1.5's change (the
nets of run 31's netlist) runs at commit e792f07 and release 1.4's (51 gates) at commit faba37d. Every SRAM part of
a power or timing figure is an estimate on the kit's abstract views. Release 1.5 (commit ff5c54b, run 31) and
earlier releases are described in the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 35 (commit 23e70db), at eight threads from a clean checkout with `build/` empty,
unless the row says otherwise; the release 1.5 figure (run 31) stands in parentheses where it moved. Timing is on
sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so every
timing figure that crosses an SRAM is an estimate. The stepping and the fix are timed with 10 ps of hold
uncertainty.

| Target | Limit | Base | Stepping (`udine_ulgb_eco`) | Fix (`udine_ulgb_fix`) | Record |
|---|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +24.4 ps (SS; 1.5: +1.5), +151.1 ps (TT), +204.7 ps (FF) | +24.4 ps (SS), +151.1 ps (TT), +204.7 ps (FF) | +23.8 ps (SS; 1.5: +0.4), +151.0 ps (TT), +204.7 ps (FF) | [l10](runs/l10_release_1_6.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (stepping, fix) | +20.2 ps (SS), +12.2 ps (TT), +8.0 ps (FF) | +16.4 ps (SS), +10.4 ps (TT), +6.1 ps (FF) | +16.4 ps (SS), +10.4 ps (TT), +6.0 ps (FF) | [l10](runs/l10_release_1_6.rst) |
| setup, scan shift at 100 MHz | >= 0 | +748.7 ps (SS) | +748.7 ps (SS) | +748.6 ps (SS) | [l10](runs/l10_release_1_6.rst) |
| the fix's own ends and nets | stepping's limits | | | new nets 57.7 ps, touched nets 68.1 ps at SS (1.5: 57.1 and 78.6) | [l10](runs/l10_release_1_6.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 335.5 ps, 60.5 ps at SS (own check; 1.5: 336.9, 68.8); sign-off's mean arrival at the port registers 307.6 ps | 335.5 ps, 60.5 ps (own check); tree unchanged (frozen check) | 335.5 ps, 60.5 ps (own check); tree unchanged (frozen check) | [l10](runs/l10_release_1_6.rst) |
| port registers around the mean arrival | within 47 ps | 27.8 ps (1.5: 24.3) | 27.8 ps | 27.8 ps | [l10](runs/l10_release_1_6.rst) |
| max transition, data and clock | 100 ps (stepping and fix 80 ps), 60 ps | met at every corner (sign-off `electrical`), worst data pin 99.4 ps at SS; clock pins of the registers 45.4 ps at TT (sign-off `clocks`; 1.5: 49.9) | met, worst 76.5 ps; `clock_trunk_east/A` 69.4 ps at TT | met, worst 76.5 ps | [l10](runs/l10_release_1_6.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 80.6 mW, SRAMs 61.1 mW of it (estimate) | 80.6 mW | 80.5 mW | [l10](runs/l10_release_1_6.rst) |
| standard-cell power (`cell_power_mw`) | <= 18.0 mW (release 1.4 goal) | **19.45 mW, open** (1.5: 19.72) | **19.45 mW, open** (1.5: 19.73) | **19.41 mW, open** (1.5: 19.69) | [a02](runs/a02_repair_recovery.rst) |
| standard-cell area (`cell_area_um2`) | <= 8,900 um2 (release 1.4 goal) | **9,004.4 um2, open** (1.5: 9,031.4) | **9,021.8 um2, open** (1.5: 9,043.3) | **9,021.8 um2, open** | [a02](runs/a02_repair_recovery.rst) |
| static IR drop per rail | <= 3% | 1.23% (VSS, 8.6 mV), with 3 mW a bank and 1 mW a table (estimate) | 1.23% | 1.23% | [l10](runs/l10_release_1_6.rst) |
| SLVT share of cells | <= 25% | 1.77% (own check; 1.5: 1.29%) | 1.77% (own check) | 1.77% (own check) | [l10](runs/l10_release_1_6.rst) |
| hold buffers, share of cell area | < 10% | 6.21% (8,669 buffers, own check; 1.5: 5.84%) | 6.38% (8,960, own check) | 6.38% (own check) | [l10](runs/l10_release_1_6.rst) |
| ECO changes | <= 4% of instances | | 0.51% (sign-off's count; 296 cells added, 294 of them hold buffers, 8 resized, 2 moved; 1.5: 0.37%); no spare changed (own count) | none: 0 cells added, removed, resized or moved; 116 nets rerouted against a goal of at most 118 | [l10](runs/l10_release_1_6.rst) |
| spare clusters | every standard cell within the reach; three times the fix's count within reach of its logic | 116 clusters, 2,088 cells, 218.2 um2; farthest cell 22.4 um, 95th percentile 15.8 um, reach 25.7 um (own check) | unchanged, no spare touched | 64 spares used in 15 clusters, the rest free (own check) | [l10](runs/l10_release_1_6.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | 828 (patched bench) | [r05](runs/r05_boundary_and_survivors.rst), [f01](runs/f01_fix_bench.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 59,638 routed (1.5: 59,336), 2,088 of them spares | 59,934 routed | 59,934 routed | [l10](runs/l10_release_1_6.rst) |
| utilization (cells, taps and macros over the core) | 53% +/- 1 | 52.77% (1.5: 52.81%) | 52.80% | 52.80% | [l10](runs/l10_release_1_6.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | 0, 0, clean | [l10](runs/l10_release_1_6.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`), with the `desc_tready` check in every run | all pass | the patched bench: all pass on the patched RTL and in gate simulation | [r10](runs/r10_reset_stale_starts.rst), [f01](runs/f01_fix_bench.rst) |
| resynchronization, reset edges, shadow reset, resets with tables ahead (`make bench-faults`, 18 runs on RTL) | all pass, each failing on the RTL before its mend | 18 of 18 pass; the 4 new runs: 3 fail on e792f07's RTL (the fourth, by design, passes there), the 14 of release 1.5 fail on faba37d's | same RTL | 18 of 18 pass with the patched bench on the patched RTL (`make fix-bench-faults`) | [r09](runs/r09_resync_and_reset_edges.rst), [r10](runs/r10_reset_stale_starts.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | 13 of 13 runs and every SRAM edge out of reset an access on the patched RTL (`make fix-gating`) | [r06](runs/r06_gating_checks.rst), [f01](runs/f01_fix_bench.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93.3% (28 of 30), 80% (16 of 20), on a new draw; survivor 109 is release 1.5's survivor 108, which `make bench-faults` caught there (not planted again) | same RTL | 93.3% (28 of 30), 80% (16 of 20), the patched bench on the patched RTL | [r10](runs/r10_reset_stale_starts.rst) |
| RTL coverage, lines and branches | >= 90% | 99.3%, 99.3% | same RTL | 99.3%, 99.3% (patched RTL) | [l10](runs/l10_release_1_6.rst) |
| equivalence | proved | RTL to netlist | stepping to base netlist | fix netlist to the synthesis of the patched RTL, and to the patched RTL | [l10](runs/l10_release_1_6.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | 9 of 9 chains (own check) | [l10](runs/l10_release_1_6.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating, M1 to M6 of
the spares and the fix revision, and R1 to R6 of the repair recovery; the reference model, RTL and self-checking
bench with internal checks, the clock-gating checks and formal proofs for the mutant survivors; constraints of
both modes for every revision; synthesis, scan, floorplan, power grid, spare clusters, placement, clock tree with
the gates and the trunk's own rows, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout
(run 35); the RTL mend of release 1.6 in every revision (one table ahead on `desc_`, the window one slot tighter),
with runs that fail on the RTL before it and pass after it at `FIFO_DEPTH` 4 and 12
([runs/r10_reset_stale_starts.rst](runs/r10_reset_stale_starts.rst)), and the three mends of release 1.5
([runs/r09_resync_and_reset_edges.rst](runs/r09_resync_and_reset_edges.rst)); the window of slots for slots that
have no IFFT beat (doc/interface.rst); the stepping and the fix revision on the new base, the fix's change traced
to the new synthesized netlist (47 gates, 116 nets rerouted) and proved equal to the synthesis of its patched RTL
([runs/l10_release_1_6.rst](runs/l10_release_1_6.rst)); every target of the specification in every revision; the
attribution of every repair cell and the repair recovery of release 1.4
([runs/a01_repair_attribution.rst](runs/a01_repair_attribution.rst),
[runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)); the fix's patched bench and gating checks on the
patched RTL ([runs/f01_fix_bench.rst](runs/f01_fix_bench.rst)); the hand-off views and integration notes on run 35
([doc/integration.rst](doc/integration.rst), [runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); releases
1.5 to 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)).

Open: the goals of release 1.4, `cell_power_mw` at most 18.0 mW and `cell_area_um2` at most 8,900 um2, are missed
in all three revisions (19.45 mW and 9,004.4 um2 in the base) after the three attempts of release 1.4: repair
recovery, placement and repair priced for power, and clock gates from synthesis on the enable registers
([runs/a02_repair_recovery.rst](runs/a02_repair_recovery.rst)). They stand in `signoff/pending`, so each level
ends `SIGNOFF OPEN` and the release bars are not met. What is left is the switching of the crossbar, mapper and
drain wires and the free-running clocks of about 2,700 enable registers. `signoff/pending` also holds the fix
level's early-only row: the false path to `scan_out*` matches nothing in the synthesis of the patched RTL, which
has no scan chains; whole runs judge it on the stitched layout, where it passes. The input of the clock trunk's
east buffer reads 67.6 to 69.4 ps at TT and FF in the stepping's sign-off (within the 80 ps that sign-off applies,
over the 60 ps of the constraints on clock paths, which sign-off judges at the registers' clock pins only; release
1.5: 67.2 ps); no repeater or other hub place was tried. The streams' realignment is not promised after two lost
tables in a row, a table lost before a core reset within the same slot's output, or a second core reset before the
first slot's output, as the interface states, and no run tries those cases. The runs of `make bench-faults` run on
RTL only: sign-off's bench takes twelve runs at most, so its gate simulation, coverage and mutants do not see them,
and sign-off counts mutant 109 (the reset term of the PUCCH FIFO's `tready`, release 1.5's survivor 108) as a
survivor, which `make bench-faults` caught when it was planted in release 1.5. The stale start after a reset is tried on `srs_` alone and no reset inside a table on
`desc_` is tried; the shadow's reset run models one split of the reset at one commit; no stale start of slot is
tried on `ref_` or `pucch_`; the sources' window is held by the same code in the model and the bench. The views'
timing read-back differs from sign-off by 3.6 to 3.8 ps at TT and FF, and `make views-faults` was not run on
release 1.6's views. No end of the fix needed hold repair, so repair with spare buffers was not exercised; the kit
has no antenna rules, so antennas met by routing alone are not judged. Clusters in the nearly empty southwest
corner are up to 110 um from the ungated leaf net that they name for a future spare flop. From release 1.2: the
harnesses of the proofs for survivors 96 and 97 repeat the top level's wiring of the blocks that they hold, and
the proof for survivor 19 takes the memory's step from its write pin to its read bit from the memory's behaviour,
not proved ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst),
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
on the patched RTL (`make fix-gating`). It runs the eighteen runs of `make bench-faults` on the RTL and, with the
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
| `make bench-faults`, `make fix-bench-faults` | the resynchronization, reset-edge, shadow-reset and reset-with-tables-ahead runs on RTL, at FIFO depths 4 and 12, for the base and the fix revision |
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
