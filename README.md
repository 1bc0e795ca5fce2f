# Udine-ULGB

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one block per uplink carrier. Two PUSCH
layer mappers, a PUCCH mapper and an SRS mapper write four-RE words into a double-buffered grid of sixteen
256x128 SRAM banks, steered by a descriptor engine that holds each slot's allocations in two 128x64 SRAMs, and a
drain streams every finished OFDM symbol to the IFFT at four REs per layer per cycle. The block is implemented
flat in ASAP7 at 1.0625 GHz (941 ps), with about 50,000 standard cells and 18 SRAM macros.

![Routed layout: banks in back-to-back pairs along the north and south edges, the west region with FIFOs, mappers and descriptor memories](runs/l03_routed.png)

The picture is the routed layout of run 14 ([runs/l03_routed.rst](runs/l03_routed.rst)). The block is **not
signed off** yet. Run 14 (commit 72b9763), on a placement made before the outline was
fixed in the flow, ended `SIGNOFF PASS udine_ulgb: 28 passed`. The rebuild of every stage by `make signoff` from
the committed scripts (run 16, commit 03db386) came out with one drain path 30.1 ps short of setup at SS, which the
`record` check also flags, and the hold buffers at 11.4% of the cell area. These misses stand in
[signoff/pending](signoff/pending). RTL freeze is declared at commit d55ba47, the last change to `rtl/`, with the
outline below. The hold and transition ECO revision is not started.

## Targets and results

Figures come from the full sign-off run of run 14 at commit 72b9763, unless the row names another run. The
project's own checks (`make checks`) were run on run 16, the layout that `make signoff` rebuilt. Timing is
on extracted parasitics, in every mode at SS, TT and FF, with 5% OCV and 10% on the typical-only SRAM views, so
every timing figure that crosses an SRAM is an estimate resting on those views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, func, 941 ps, 28 ps uncertainty | >= 0 | +40.2 ps (SS), +175.0 ps (TT), +247.0 ps (FF); **-30.1 ps** at SS in run 16 (pending) | [l03](runs/l03_routed.rst) |
| hold, 5 ps uncertainty, both modes | >= 0 | +3.4 ps (shift, FF), +3.5 ps (func, FF), +17.1 ps (SS) | [l03](runs/l03_routed.rst) |
| setup, scan shift at 100 MHz | >= 0 | +630.6 ps (SS) | [l03](runs/l03_routed.rst) |
| clock insertion, skew (`clk`) | <= 350 ps, <= 80 ps | 274.7 ps, 42.6 ps at SS (sign-off figures) | [l03](runs/l03_routed.rst) |
| port registers around the mean arrival | within 47 ps | 19.7 ps | [l03](runs/l03_routed.rst) |
| max transition, data and clock | 100 ps, 60 ps | met at every corner; clock pins 31.8 ps at TT | [l03](runs/l03_routed.rst) |
| static IR drop per rail | <= 3% | 2.36% (16.5 mV), 3 mW a bank, 1 mW a table | [l03](runs/l03_routed.rst) |
| fill of a two-layer 273-PRB symbol | < 850 cycles | 828 (`+test=workload`) | [r03](runs/r03_bench_and_mutants.rst) |
| placed standard cells | about 50,000 | 62,328 (62,771 in run 16) at `FIFO_DEPTH` 4, the end of the accepted range | [r02](runs/r02_fifo_depth.rst), [l03](runs/l03_routed.rst) |
| utilization (cells, taps, macros over the core) | 53% | 53.2% | [l03](runs/l03_routed.rst) |
| outline, 1.6:1 | rectangle | core 313.2 x 196.56 um, die 317.52 x 200.88 um | [l03](runs/l03_routed.rst) |
| macro area | >= 23,190 um2 | 23,194 um2 | [l03](runs/l03_routed.rst) |
| DRC, router violations, LVS | none beyond a stock block | 0, 0, clean | [l03](runs/l03_routed.rst) |
| power, workload run | (no limit) | 132.1 mW, of which SRAMs 104.4 mW (estimate) | [l03](runs/l03_routed.rst) |
| bench, twelve runs on RTL and in gate simulation | all pass | all pass | [r03](runs/r03_bench_and_mutants.rst) |
| mutants over all modules, control logic | >= 85%, >= 70% | 93% (28 of 30), 85% (17 of 20) | [r03](runs/r03_bench_and_mutants.rst) |
| RTL coverage, lines and branches | >= 90% | 99.2%, 99.3% | [r03](runs/r03_bench_and_mutants.rst) |
| equivalence and RTL match of the final netlist | proved | passed | [l03](runs/l03_routed.rst) |
| SLVT share of cells | <= 25% | 1.12% (run 16) | [l03](runs/l03_routed.rst) |
| hold buffers, share of cell area | < 10% | 9.99% in run 14; **11.42%** in run 16 (pending) | [l03](runs/l03_routed.rst) |
| insertion and skew at every corner, own script | <= 350 ps, <= 80 ps | 306.3 ps, 52.1 ps at SS (run 16) | [l03](runs/l03_routed.rst) |
| scan shift through all nine chains | flushes | 9 of 9 chains, 200 bits each (run 16) | [l03](runs/l03_routed.rst) |
| expected ECO changes, by population | <= 4% of instances | 3 of 2,512 allowed (run 16); 0 SRAM inputs | [l03](runs/l03_routed.rst) |

The placed cell count is 25% over the plan's 50,000 with `FIFO_DEPTH` already at 4. Most of the excess is hold
repair: the 2,354 SRAM inputs carry a flat 50 ps hold check and are repaired against 10 ps of uncertainty for the
later ECO, and the crossbars and PRB map came out at about twice their planned size ([r02](runs/r02_fifo_depth.rst),
[l02](runs/l02_sram_clocks.rst)). Neither the function nor the count was cut or padded to reach the figure.

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/specification.rst](doc/specification.rst)),
the design review table ([doc/design_review.rst](doc/design_review.rst)), the reference model, the full RTL, the
self-checking bench with its twelve runs and the mutant and coverage bars, the constraints of both modes,
synthesis, the flow through scan, clock tree, routing and GDS, the project's own checks (`make checks`, also run
by `make signoff`), and RTL freeze with the outline fixed from the first full pass.

Open: the two misses of the `make signoff` rebuild in [signoff/pending](signoff/pending) (one drain path 30.1 ps
short of setup after the slew rounds, and the hold-buffer share at 11.4%), so that a rebuild from committed files
passes as run 14 did; the hold and transition ECO revision (`udine_ulgb_eco`) and its sign-off at the tightened
limits; the placed cell count above the plan, as said above.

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
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed layout |
| `make signoff` | every stage to the GDS, the full sign-off run and the project's own checks |
| `make checks` | the project's own checks of the final layout |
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
