# Udine-ULGB ECO revision: the specification's limits with the late change's hold uncertainty and data transition
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[timing]
# data nets; clock pins stay at 60 ps in the SDC
max_slew_ns = 0.080

# core clock, functional and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# configuration ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# functional port budgets, each interface in both directions
[[timing.port]]
name = ["pusch0_*", "pusch1_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["pucch_*", "srs_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ifft_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz, every timed port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# two-layer 273-PRB symbol fill, ifft_tready high
[[goal]]
figure = "bench_fill_cycles"
max = 849

# sixteen 256x128 grid banks and two 128x64 descriptor memories
[[goal]]
figure = "macro_area_um2"
min = 23190

# outline fixed at RTL freeze: die 317.52 x 200.88 um around a 313.2 x 196.56 um core, long side east-west
[[goal]]
figure = "die_area_um2"
min = 63783
max = 63784

# release 1.2: workload power at TT, of which the SRAM part rests on the kit's abstract views
[[goal]]
figure = "power_mw"
max = 100.0

# release 1.4: the standard cells' share of the workload power, after repair recovery (release 1.2: 22.0)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.0

# release 1.4: standard-cell area, after repair recovery
[[goal]]
figure = "cell_area_um2"
max = 8900
