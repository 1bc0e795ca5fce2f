# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 50,000 standard cells and 18 SRAM macros.

![Placed layout: banks in back-to-back pairs along the north and south edges, west region with FIFOs, mappers and descriptor memories](doc/layout_place.png)

The picture is the placed trial layout of run r04 (commit d55ba47). The block is **not signed off**: it is placed,
not yet routed, and the full sign-off run has not been made.

## Targets and results

Figures come from the runs named, at commit d55ba47 unless said otherwise. Timing before the clock tree is with
ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, SS, func, 941 ps, 5% OCV, 28 ps uncertainty | WNS >= 0 | 0, worst +71.7 ps after placement | [r04](runs/r04_trial_placement.rst) |
| placed timing within 5% of the period | WNS >= -47 ps | met, as above | [r04](runs/r04_trial_placement.rst) |
| hold at SS and FF, 5 ps uncertainty | >= 0 | not yet run | |
| clock insertion, skew | <= 350 ps, <= 80 ps | not yet built | |
| max transition, data and clock | 100 ps, 60 ps | not yet measured after the tree | |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | [r03](runs/r03_bench_and_mutants.rst) |
| placed standard cells | about 50,000 | 48,263 before the tree and hold repair | [r04](runs/r04_trial_placement.rst) |
| utilization (cells, taps, macros over the core) | 53% | 51.4% after placement | [r04](runs/r04_trial_placement.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 (16 banks and 2 tables) | [r04](runs/r04_trial_placement.rst) |
| SLVT share of cells | <= 25% | 0.3% after placement | [r04](runs/r04_trial_placement.rst) |
| hold buffers, share of cell area | < 10% | not yet run | |
| static IR drop per rail | <= 3% | not yet run | |
| bench, twelve runs on RTL | all pass | all pass | [r03](runs/r03_bench_and_mutants.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93% (28 of 30), 85% (17 of 20) | [r03](runs/r03_bench_and_mutants.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | [r03](runs/r03_bench_and_mutants.rst) |
| placed netlist equal to the RTL | proved | proved equivalent | [r04](runs/r04_trial_placement.rst) |
| scan chains | 8 on `clk`, 1 on `ring_clk` | 8 x 1,418 and 179 flops | [r04](runs/r04_trial_placement.rst) |

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/specification.rst](doc/specification.rst)),
the design review table ([doc/design_review.rst](doc/design_review.rst)), the reference model, the full RTL, the
self-checking bench with its twelve runs, the constraints of both modes, synthesis and the flow through placement
on the planned floorplan, and the choice of `FIFO_DEPTH` 4 ([r02](runs/r02_fifo_depth.rst)).

Open: the clock tree,
hold repair, routing, GDS and the full sign-off run in both modes; the project's own checks of insertion and skew,
utilization, Vt and hold-buffer shares and the scan shift simulation; RTL freeze and the outline fixed from the
routed area; the hold and transition ECO revision.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's self-test, checks
that the committed vectors equal a fresh generation, runs `signoff run signoff/udine_ulgb.toml --only
lock,design,bench,mutants`, builds synthesis through global placement, and runs the floorplan and scan check, the
equivalence check of the placed netlist and the early sign-off on the placed layout. It ends with a count of
passed and failed steps.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/udine_ulgb/1_synth.v` |
| `make place` | floorplan, power grid, scan swap and stitching, placement, and the floorplan check |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed layout |
| `make ci` | every check of a landing |

`build/` may be a link to a cache folder; it is made as a plain folder when absent, and every result is rebuilt
from committed files.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their versions and the step
each runs. It also uses Verilator, OpenROAD (pictures), KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the memory and clock-gate simulation models |
| `model/` | Python reference model |
| `tests/` | model self-test; `tests/cases/` holds the generated vectors with their generator |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and the floorplan, pin and macro scripts |
| `checks/` | the project's own checks and the CI runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records |
