# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 60,000 standard cells and 18 SRAM macros. Two revisions are
delivered: the base, and an ECO revision for the next stepping, which raises the hold uncertainty from 5 to
10 ps and caps data transition at 80 ps instead of 100 ps.

![Routed base layout: banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l06_routed.png)

**Both revisions are signed off**: run 22, one `make signoff` from a clean checkout at commit db36deb, ended
`SIGNOFF PASS udine_ulgb_eco: 29 passed` and `SIGNOFF PASS udine_ulgb: 28 passed`, and every project check passed
on both layouts. The base layout is the one that runs 18 to 21 built, with the same figures. The ECO revision
meets the 80 ps transition limit at every corner (worst 79.5 ps at SS) with 195 of the base's 60,120 instances
changed (0.32%); the last miss of the earlier ECO runs came from the place-and-route program's extraction, which
gives vias no resistance, and the ECO's rounds now read the layout as sign-off extracts it
([runs/e01_eco_revision.rst](runs/e01_eco_revision.rst), attempt 9). Run 23 rebuilt the same design (commit 70efcf9)
from a clean checkout on another machine with the same figures, and release 1.1's release runs judged its layouts.

## Targets and results

Every figure below comes from run 22, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at commit
db36deb with `build/` empty and eight threads, unless the row says otherwise ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst),
[runs/e01_eco_revision.rst](runs/e01_eco_revision.rst)). Timing is on sign-off's extraction, in every mode at SS,
TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so every timing figure that crosses an SRAM is an
estimate resting on those views. The ECO revision is timed with 10 ps of hold uncertainty.

| Target | Limit | Base (run 22) | ECO revision (run 22) | Record |
|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +28.7 ps (SS), +154.4 ps (TT), +216.3 ps (FF) | +5.4 ps (SS), +132.4 ps (TT), +201.4 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (ECO) | +23.4 ps (SS), +12.8 ps (TT), +8.0 ps (FF) | +18.4 ps (SS), +7.8 ps (TT), +3.0 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| setup, scan shift at 100 MHz | >= 0 | +663.4 ps (SS) | +663.4 ps (SS) | [l06](runs/l06_clean_rebuilds.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 291.6 ps, 40.8 ps at SS (sign-off); 309.5 ps, 51.3 ps (own check, SS) | unchanged tree (frozen check) | [l06](runs/l06_clean_rebuilds.rst) |
| port registers around the mean arrival | within 47 ps | 19.9 ps | 19.9 ps | [l06](runs/l06_clean_rebuilds.rst) |
| max transition, data and clock | 100 ps (ECO 80 ps), 60 ps | met at every corner; clock pins 33.6 ps at TT | met at every corner: data 79.5 ps (SS), 75.9 ps (TT), 74.4 ps (FF); clock pins 33.6 ps at TT | [e01](runs/e01_eco_revision.rst) |
| static IR drop per rail | <= 3% | 2.29% (16.0 mV), 3 mW a bank, 1 mW a table | 2.29% | [l06](runs/l06_clean_rebuilds.rst) |
| SLVT share of cells | <= 25% | 2.00% (own check) | 2.07% (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| hold buffers, share of cell area | < 10% | 7.34% (9,869 buffers, own check) | 7.33% (9,864 buffers, own check) | [l04](runs/l04_hold_buffers.rst) |
| ECO changes | <= 4% of instances | | 195 of 60,120 instances (0.32%): 37 added, 128 resized (29 also moved), 30 moved (own count); sign-off's count 0.40%; no clock buffer | [e01](runs/e01_eco_revision.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | [r05](runs/r05_boundary_and_survivors.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 48,124 placed, 60,102 routed | 60,139 routed | [specification](doc/specification.rst) |
| utilization (cells, taps and macros over the core) | 53% | 52.75% | 52.77% | [l06](runs/l06_clean_rebuilds.rst) |
| outline, 1.6:1 | die 63,783 to 63,784 um2 | core 313.2 x 196.56 um, die 317.52 x 200.88 um (63,783.4 um2) | unchanged | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | unchanged | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | 0, 0, clean | [l06](runs/l06_clean_rebuilds.rst) |
| power, workload run | (no limit) | 132.0 mW, of which SRAMs 104.5 mW (estimate) | 132.0 mW | [l06](runs/l06_clean_rebuilds.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass | all pass | [r05](runs/r05_boundary_and_survivors.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93% (28 of 30), 85% (17 of 20) | same RTL | [r05](runs/r05_boundary_and_survivors.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | same RTL | [r05](runs/r05_boundary_and_survivors.rst) |
| equivalence | proved | RTL to netlist | ECO to base netlist | [e01](runs/e01_eco_revision.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (own check) | 9 of 9 chains (own check) | [l06](runs/l06_clean_rebuilds.rst) |

## Closed and open

Closed: the specification, interface and review table; the reference model, RTL and self-checking bench with
internal checks and formal proofs for four mutant survivors; constraints of both modes for both revisions;
synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS of the base, rebuilt by `make
signoff` from a clean checkout and signed off ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst));
the hold buffers by class, down from 11.42% to 7.34% of the cell area ([runs/l04_hold_buffers.rst](runs/l04_hold_buffers.rst));
the routing at the channel mouths ([runs/l05_channel_mouths.rst](runs/l05_channel_mouths.rst)); the cell budget by
class ([doc/specification.rst](doc/specification.rst)); the ECO revision, its level, constraints and script, signed
off at the 10 ps hold uncertainty and 80 ps data transition limit with 0.32% of the instances changed (run 22,
[runs/e01_eco_revision.rst](runs/e01_eco_revision.rst)); the hand-off views of both revisions and their read-back
([runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); the integration notes
([doc/integration.rst](doc/integration.rst)); release 1.1 of both revisions, whose `signoff run --release` on run 23's layouts ended
`SIGNOFF PASS udine_ulgb: 29 passed` and `SIGNOFF PASS udine_ulgb_eco: 30 passed` with the record compared
([doc/release_notes.rst](doc/release_notes.rst)). `signoff/pending` is empty.

Open: the harnesses of the proofs for mutants 97 and 98 repeat the top level's wiring of the blocks that they hold, so a
change of that wiring would not reach them, and mutant 18 is judged by reading, since it changes only descriptor
bits that the specification ignores ([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst)).
Two margins of the ECO revision are thin though met: setup at SS is +5.4 ps, on `ifft_tready` into the drain's
output registers through buffers that the slew repair added, and hold at FF is +3.0 ps with 10 ps of uncertainty.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks and the formal
proofs of four mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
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
