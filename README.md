# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 60,000 standard cells and 18 SRAM macros. Two revisions are
delivered: the base, and an ECO revision for the next stepping, which raises the hold uncertainty from 5 to
10 ps and caps data transition at 80 ps instead of 100 ps.

![Routed base layout: banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l06_routed.png)

The **base revision is signed off**: run 21, one `make signoff` from a clean checkout at commit e85e4e1, ended
`SIGNOFF PASS udine_ulgb: 28 passed`, and every project check passed. Runs 18, 19 and 20 built the same base
layout and gave the same figures. The **ECO revision is not signed off**: in the same run its sign-off passed every
check but the new 80 ps data transition limit, which 9 pins miss at SS (worst 123.2 ps), so that level ended
`SIGNOFF OPEN udine_ulgb_eco`. The nets that miss are drain hand-offs between the southern pair channels, which the
router takes 20 to 50 um north over the banks because M6, the only horizontal layer there, is full near the south
edge. After run 21 the ECO script got two more rounds of length caps and stronger drivers. On the same base
layout they leave one crossbar net over 80 ps at SS (5 pins, worst 82.7 ps) and none at TT and FF, in sign-off's
`--only electrical,frozen,slack`, but no clean `make signoff` of that commit has been run, so the table below keeps
run 21's figures. Eight attempts are recorded, and the miss stands in [signoff/pending](signoff/pending) with its
cause.

## Targets and results

Every figure below comes from run 21, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at commit
e85e4e1 with `build/` empty and eight threads, unless the row says otherwise ([runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst),
[runs/e01_eco_revision.rst](runs/e01_eco_revision.rst)). Timing is on sign-off's extraction, in every mode at SS,
TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so every timing figure that crosses an SRAM is an
estimate resting on those views. The ECO revision is timed with 10 ps of hold uncertainty.

| Target | Limit | Base (run 21) | ECO revision (run 21) | Record |
|---|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +28.7 ps (SS), +154.4 ps (TT), +216.3 ps (FF) | +52.9 ps (SS), +163.7 ps (TT), +215.9 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| hold, both modes | >= 0 at 5 ps (base), 10 ps (ECO) | +23.4 ps (SS), +12.8 ps (TT), +8.0 ps (FF) | +18.4 ps (SS), +7.9 ps (TT), +3.0 ps (FF) | [l06](runs/l06_clean_rebuilds.rst), [e01](runs/e01_eco_revision.rst) |
| setup, scan shift at 100 MHz | >= 0 | +663.4 ps (SS) | +663.4 ps (SS) | [l06](runs/l06_clean_rebuilds.rst) |
| clock insertion and skew (`clk`) | <= 350 ps, <= 80 ps | 291.6 ps, 40.8 ps at SS (sign-off); 309.5 ps, 51.3 ps (own check, SS) | unchanged tree (frozen check) | [l06](runs/l06_clean_rebuilds.rst) |
| port registers around the mean arrival | within 47 ps | 19.9 ps | 19.9 ps | [l06](runs/l06_clean_rebuilds.rst) |
| max transition, data and clock | 100 ps (ECO 80 ps), 60 ps | met at every corner; clock pins 33.6 ps at TT | **9 pins over 80 ps at SS, worst 123.2 ps; 3 at TT and FF** (open); the seven-round script on the same base: 5 pins, 82.7 ps at SS, none at TT and FF (sign-off `--only`); clock pins 33.6 ps | [e01](runs/e01_eco_revision.rst) |
| static IR drop per rail | <= 3% | 2.29% (16.0 mV), 3 mW a bank, 1 mW a table | 2.29% | [l06](runs/l06_clean_rebuilds.rst) |
| SLVT share of cells | <= 25% | 2.00% (own check) | 2.11% (own check) | [l06](runs/l06_clean_rebuilds.rst) |
| hold buffers, share of cell area | < 10% | 7.34% (9,869 buffers, own check) | 7.32% (9,865 buffers, own check) | [l04](runs/l04_hold_buffers.rst) |
| ECO changes | <= 4% of instances | | 323 of 60,120 instances (0.54%): 61 added, 215 resized (51 also moved), 47 moved (own count); no clock buffer | [e01](runs/e01_eco_revision.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | same RTL | [r05](runs/r05_boundary_and_survivors.rst) |
| placed standard cells | about 48,000 before tree and hold repair | 48,124 placed, 60,102 routed | 60,163 routed | [specification](doc/specification.rst) |
| utilization (cells, taps and macros over the core) | 53% | 52.75% | 52.78% | [l06](runs/l06_clean_rebuilds.rst) |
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
internal checks and formal proofs for two mutant survivors; constraints of both modes for both revisions;
synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS of the base, rebuilt by `make
signoff` from a clean checkout and signed off (run 21, [runs/l06_clean_rebuilds.rst](runs/l06_clean_rebuilds.rst));
the hold buffers by class, down from 11.42% to 7.34% of the cell area ([runs/l04_hold_buffers.rst](runs/l04_hold_buffers.rst));
the routing at the channel mouths ([runs/l05_channel_mouths.rst](runs/l05_channel_mouths.rst)); the cell budget by
class ([doc/specification.rst](doc/specification.rst)); the ECO level's configuration, constraints and script;
the hand-off views and their read-back ([runs/h01_handoff_views.rst](runs/h01_handoff_views.rst)); the
integration notes ([doc/integration.rst](doc/integration.rst)); release 1.0 of the base, whose `signoff run
--release` on run 20's layout, the same as run 21's, ended `SIGNOFF PASS udine_ulgb: 29 passed` with the record
compared ([doc/release_notes.rst](doc/release_notes.rst)); the ECO revision's layout, equivalence, frozen tree,
setup and hold at the new limits, DRC, LVS and IR drop, and its row in `runs/signoff.csv` (run 21).

Open: the ECO revision's transition miss above, with eight attempts recorded in
[runs/e01_eco_revision.rst](runs/e01_eco_revision.rst), which keeps that level from SIGNOFF PASS; its release
run on run 21's layout ended `SIGNOFF FAIL udine_ulgb_eco (not signed off): 29 passed; failed: electrical`
([doc/release_notes.rst](doc/release_notes.rst)); a clean `make signoff` of the seven-round ECO script; mutants 97 and 98, judged equivalent by reading with their premises checked in every bench run
([runs/r05_boundary_and_survivors.rst](runs/r05_boundary_and_survivors.rst)).

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs the bench with the internal checks and the two formal
proofs of mutant survivors, runs `signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants`,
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
each runs. It also uses Verilator, OpenROAD and OpenSTA (pictures and view read-back), KLayout, SymbiYosys with
Yosys and ABC (the two formal proofs), Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts from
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
