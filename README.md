# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 60,000 standard cells, 222 clock gates and 18 SRAM macros. Two revisions are
delivered: the base, and an ECO revision for the next stepping, which raises the hold uncertainty from 5 to
10 ps and caps data transition at 80 ps instead of 100 ps.

![Routed base layout of release 1.2: banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l07_routed.png)

**Release 1.2: both revisions are signed off with the workload power goals met.** Run 24, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at commit 97a60bd, ended `SIGNOFF PASS udine_ulgb_eco: 29
passed` and `SIGNOFF PASS udine_ulgb: 28 passed`, and every project check passed on both layouts; run 25 repeated
it at 570e0e9 with the record compared (`SIGNOFF PASS udine_ulgb_eco: 30 passed`, `SIGNOFF PASS udine_ulgb: 29
passed`) and the same DEF and netlist files ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst)). Release 1.2 gates the SRAM clocks, the bank input
and capture registers and the PRB map with 222 clock gates (RTL frozen at 407345f), which takes the workload power
at TT from 132.0 mW to 81.2 mW and the standard cells' share from 27.5 mW to 20.1 mW, against goals of 100 mW and
22 mW ([runs/p02_power_release_1_2.rst](runs/p02_power_release_1_2.rst)). Every SRAM part of a power figure is an
estimate on the kit's abstract views, which charge the clock pin on every edge; a compiled memory with its enable
low draws less, so the saving on silicon would be smaller. Release 1.1 (commit db36deb, run 22) is described in
the [release notes](doc/release_notes.rst).

## Targets and results

Every figure below comes from run 24, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at commit
97a60bd with `build/` empty and eight threads, unless the row says otherwise ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst),
[runs/e01_eco_revision.rst](runs/e01_eco_revision.rst), [runs/l07_clock_gating.rst](runs/l07_clock_gating.rst)).
Timing is on sign-off's extraction, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM
views, so every timing figure that crosses an SRAM is an estimate resting on those views. The ECO revision is
timed with 10 ps of hold uncertainty.

| Target | Limit | Base (run 24) | ECO revision (run 24) | Record |
|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +50.4 ps (SS), +153.0 ps (TT), +208.0 ps (FF) | +50.5 ps (SS), +153.0 ps (TT), +208.0 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (ECO) | +21.8 ps (SS), +13.1 ps (TT), +7.9 ps (FF) | +18.9 ps (SS), +10.6 ps (TT), +6.0 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| setup, scan shift at 100 MHz | >= 0 | +596.2 ps (SS) | +596.2 ps (SS) | [l06](runs/l06_clean_rebuilds.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 315.6 ps, 67.3 ps at SS (sign-off); 344.5 ps, 70.5 ps (own check, SS) | unchanged tree (frozen check); 344.5 ps, 70.4 ps (own check) | [l07](runs/l07_clock_gating.rst), [l06](runs/l06_clean_rebuilds.rst) |
| port registers around the mean arrival | within 47 ps | 26.2 ps | 26.2 ps | [l06](runs/l06_clean_rebuilds.rst) |
| max transition, data and clock | 100 ps (ECO 80 ps), 60 ps | data 82.5 ps (SS); clock pins 51.3 ps at TT | data 76.1 ps (SS), 71.3 ps (TT), 71.1 ps (FF); clock pins 51.3 ps at TT | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| workload power at TT (`power_mw`) | <= 100 mW | 81.2 mW (release 1.1: 132.0 mW, run 22), SRAMs 61.1 mW of it (estimate) | 81.2 mW | [p02](runs/p02_power_release_1_2.rst), [p01](runs/p01_power_release_1_1.rst) |
| standard-cell power (`cell_power_mw`) | <= 22 mW | 20.1 mW (release 1.1: 27.5 mW, run 23) | 20.1 mW | [p02](runs/p02_power_release_1_2.rst), [p01](runs/p01_power_release_1_1.rst) |
| static IR drop per rail | <= 3% | 1.27% VDD (8.9 mV), 1.19% VSS, with 3 mW a bank and 1 mW a table (estimate) | passed | [l06](runs/l06_clean_rebuilds.rst) |
| SLVT share of cells | <= 25% | 3.60% (own check) | 3.64% (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| hold buffers, share of cell area | < 10% | 6.01% (8,481 buffers, own check) | 6.07% (8,591 buffers, own check) | [l07](runs/l07_clock_gating.rst) |
| ECO changes | <= 4% of instances | | 179 of 60,065 instances (0.30%): 123 added, 56 resized, none moved (own count); sign-off's count 0.30%; no clock buffer | [e01](runs/e01_eco_revision.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | [r05](runs/r05_boundary_and_survivors.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 49,763 placed, 60,047 routed | 60,170 routed | [specification](doc/specification.rst) |
| utilization (cells, taps and macros over the core) | 53% | 52.80% | 52.81% | [l06](runs/l06_clean_rebuilds.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | [l06](runs/l06_clean_rebuilds.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass (sign-off `bench`, `gatesim`) | all pass | [l06](runs/l06_clean_rebuilds.rst) |
| clock-gating checks (P1 to P3), reset case, SRAM edges | all pass | 13 of 13 runs; every SRAM edge out of reset is an access | same RTL | [r06](runs/r06_gating_checks.rst), [p02](runs/p02_power_release_1_2.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | same RTL | [r07](runs/r07_mutants_release_1_2.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | same RTL | [l06](runs/l06_clean_rebuilds.rst) |
| equivalence | proved | RTL to netlist | ECO to base netlist | [e01](runs/e01_eco_revision.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | [l06](runs/l06_clean_rebuilds.rst) |

## Closed and open

Closed: the specification, interface and review table, with findings P1 to P6 of the clock gating; the reference
model, RTL and self-checking bench with internal checks, the clock-gating checks and formal proofs for the mutant
survivors; constraints of both modes for both revisions; synthesis, scan, floorplan, power grid, placement, clock
tree with the gates, routing and GDS of the base, rebuilt by `make signoff` from a clean checkout and signed off
(run 24, [runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst)); the workload power goals of release 1.2
([runs/p02_power_release_1_2.rst](runs/p02_power_release_1_2.rst)); the hold buffers by class
([runs/l04_hold_buffers.rst](runs/l04_hold_buffers.rst), [runs/l07_clock_gating.rst](runs/l07_clock_gating.rst));
the ECO revision on the new base, signed off at the 10 ps hold uncertainty and 80 ps data transition limit with
0.30% of the instances changed and its margins widened to +50.5 ps of setup and +6.0 ps of hold, and its time per
round ([runs/e01_eco_revision.rst](runs/e01_eco_revision.rst)); the hand-off views of both revisions on run 24's layouts, 16 of 16 read-backs
([runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); the integration notes
([doc/integration.rst](doc/integration.rst)); release 1.2 of both revisions, whose `signoff run --release` on run
25's layouts ended `SIGNOFF PASS udine_ulgb: 29 passed` and `SIGNOFF PASS udine_ulgb_eco: 30 passed` with the record
compared, and release 1.1 before it ([doc/release_notes.rst](doc/release_notes.rst)). `signoff/pending` is empty.

Open: the sign-off command still counts six survivors of release 1.2's mutant draw, which pass its
scores and which the project's own cases and proofs answer ([runs/r07_mutants_release_1_2.rst](runs/r07_mutants_release_1_2.rst)).
The harnesses of the proofs for survivors 96 and 97 (release 1.1's 97 and 98) repeat the top level's wiring of
the blocks that they hold, so a change of that wiring would not reach them
([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst)); the proof for survivor 19 (release
1.1's 18, an ignored descriptor bit) takes the memory's step from its write pin to its read bit from the memory's
behaviour, not proved, and the map_groups case that kills survivor 0 is not in the sign-off bench, which holds
twelve runs. Clock insertion is 5.5 ps under its
350 ps limit by the project's check ([runs/l07_clock_gating.rst](runs/l07_clock_gating.rst)).

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks, the clock-gating
checks with the reset case, the SRAM edge count on the workload, the map_groups case and the formal proofs for
mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
builds synthesis through global placement, and runs the floorplan and scan check, the equivalence check of the
placed netlist and the early sign-off on the placed layout. It ends with a count of passed and failed steps.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/udine_ulgb/1_synth.v` |
| `make place` | floorplan, power grid, scan swap and stitching, placement, and the floorplan check |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed layout |
| `make eco` | the ECO revision on the routed base, to its GDS, with its change and slack report |
| `make signoff` | both levels from the netlist to GDS, sign-off of each (ECO first) and the project's checks on each; prints one verdict line per level and fails on a miss of either |
| `make views` | the hand-off views of both revisions, each read back by the program that uses it |
| `make checks` | the project's own checks of the final layout, and the hold buffers by class |
| `make power-groups POWER_REPORT=DIR` | the workload power of a sign-off run by class and unit |
| `make ci` | every check of a landing |

Every layout stage is redone when the content of its inputs, the settings or the program's version changes, and
`build/` may be a link to a cache folder. Every result is rebuilt from committed files.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their versions and the step
each runs. It also uses Verilator, OpenROAD and OpenSTA (the parasitic extraction of the ECO's rounds, pictures and view read-back), KLayout, SymbiYosys with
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
| `constraints/` | SDC by mode, for the base and the ECO revision |
| `flow/` | layout stages and the floorplan, pin and macro scripts |
| `eco/` | the ECO stage on the routed base |
| `views/` | hand-off views and their read-back |
| `checks/` | the project's own checks and the CI runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `runs/` | run table and records |
