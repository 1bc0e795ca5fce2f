include = "signoff/udine_ulgb_eco.limits.toml"
design = "$fix/design.json"

# The fix level's own build: patched sources, their synthesis and design description, and the layout
[vars]
eco = "build/udine_ulgb_eco"
fix = "build/udine_ulgb_fix"

# The synthesis of the patched RTL stands as the synthesized netlist, so equiv proves the fix netlist equal to it
[files]
synth = "$fix/1_synth.v"
def = "$fix/6_final.def"
gds = "$fix/6_final.gds"

# A metal-only change on the stepping's routed database. The clock trunk runs on M6 and M7 and the supply alone
# on M8 and M9, so their wires and vias stay as they are; the fix's own nets route on M2 to M5.
[frozen]
start = "$eco/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "ports", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix revision changes only metal and via layers: every cell, fill and tap of the stepping stays where it is, spares included, and only the nets that the change touches are routed again"

[[mode]]
name = "func"
sdc = ["constraints/udine_ulgb_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udine_ulgb_eco_shift.sdc"]

# the kit's views with the patched bench's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["$fix/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$fix/src/tb/models/fakeram7_128x64.sv"]

# The fix keeps the stepping's scan flops and chains, which the synthesis of the patched RTL does not hold
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the base's layout flow and kept by the stepping and the fix; the RTL only ties the scan outputs low, and the synthesis of the patched RTL that equiv compares with has no scan"

# The chip's grid lands on each M9 strap at four heights, about 50 um apart
[power]
sources.VDD = [
  ["M9", 9.36, 25.0], ["M9", 9.36, 75.0], ["M9", 9.36, 125.0], ["M9", 9.36, 175.0],
  ["M9", 30.96, 25.0], ["M9", 30.96, 75.0], ["M9", 30.96, 125.0], ["M9", 30.96, 175.0],
  ["M9", 52.56, 25.0], ["M9", 52.56, 75.0], ["M9", 52.56, 125.0], ["M9", 52.56, 175.0],
  ["M9", 74.16, 25.0], ["M9", 74.16, 75.0], ["M9", 74.16, 125.0], ["M9", 74.16, 175.0],
  ["M9", 95.76, 25.0], ["M9", 95.76, 75.0], ["M9", 95.76, 125.0], ["M9", 95.76, 175.0],
  ["M9", 117.36, 25.0], ["M9", 117.36, 75.0], ["M9", 117.36, 125.0], ["M9", 117.36, 175.0],
  ["M9", 138.96, 25.0], ["M9", 138.96, 75.0], ["M9", 138.96, 125.0], ["M9", 138.96, 175.0],
  ["M9", 160.56, 25.0], ["M9", 160.56, 75.0], ["M9", 160.56, 125.0], ["M9", 160.56, 175.0],
  ["M9", 182.16, 25.0], ["M9", 182.16, 75.0], ["M9", 182.16, 125.0], ["M9", 182.16, 175.0],
  ["M9", 203.76, 25.0], ["M9", 203.76, 75.0], ["M9", 203.76, 125.0], ["M9", 203.76, 175.0],
  ["M9", 225.36, 25.0], ["M9", 225.36, 75.0], ["M9", 225.36, 125.0], ["M9", 225.36, 175.0],
  ["M9", 246.96, 25.0], ["M9", 246.96, 75.0], ["M9", 246.96, 125.0], ["M9", 246.96, 175.0],
  ["M9", 268.56, 25.0], ["M9", 268.56, 75.0], ["M9", 268.56, 125.0], ["M9", 268.56, 175.0],
  ["M9", 290.16, 25.0], ["M9", 290.16, 75.0], ["M9", 290.16, 125.0], ["M9", 290.16, 175.0],
  ["M9", 311.76, 25.0], ["M9", 311.76, 75.0], ["M9", 311.76, 125.0], ["M9", 311.76, 175.0],
]
sources.VSS = [
  ["M9", 6.16, 25.0], ["M9", 6.16, 75.0], ["M9", 6.16, 125.0], ["M9", 6.16, 175.0],
  ["M9", 27.76, 25.0], ["M9", 27.76, 75.0], ["M9", 27.76, 125.0], ["M9", 27.76, 175.0],
  ["M9", 49.36, 25.0], ["M9", 49.36, 75.0], ["M9", 49.36, 125.0], ["M9", 49.36, 175.0],
  ["M9", 70.96, 25.0], ["M9", 70.96, 75.0], ["M9", 70.96, 125.0], ["M9", 70.96, 175.0],
  ["M9", 92.56, 25.0], ["M9", 92.56, 75.0], ["M9", 92.56, 125.0], ["M9", 92.56, 175.0],
  ["M9", 114.16, 25.0], ["M9", 114.16, 75.0], ["M9", 114.16, 125.0], ["M9", 114.16, 175.0],
  ["M9", 135.76, 25.0], ["M9", 135.76, 75.0], ["M9", 135.76, 125.0], ["M9", 135.76, 175.0],
  ["M9", 157.36, 25.0], ["M9", 157.36, 75.0], ["M9", 157.36, 125.0], ["M9", 157.36, 175.0],
  ["M9", 178.96, 25.0], ["M9", 178.96, 75.0], ["M9", 178.96, 125.0], ["M9", 178.96, 175.0],
  ["M9", 200.56, 25.0], ["M9", 200.56, 75.0], ["M9", 200.56, 125.0], ["M9", 200.56, 175.0],
  ["M9", 222.16, 25.0], ["M9", 222.16, 75.0], ["M9", 222.16, 125.0], ["M9", 222.16, 175.0],
  ["M9", 243.76, 25.0], ["M9", 243.76, 75.0], ["M9", 243.76, 125.0], ["M9", 243.76, 175.0],
  ["M9", 265.36, 25.0], ["M9", 265.36, 75.0], ["M9", 265.36, 125.0], ["M9", 265.36, 175.0],
  ["M9", 286.96, 25.0], ["M9", 286.96, 75.0], ["M9", 286.96, 125.0], ["M9", 286.96, 175.0],
  ["M9", 308.56, 25.0], ["M9", 308.56, 75.0], ["M9", 308.56, 125.0], ["M9", 308.56, 175.0],
]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_link.cfg_ack", "u_cfg_link.cfg_want", "u_cfg_link.stat_flush", "u_cfg_link.stat_req", "u_ring_node.cfg_req", "u_ring_node.stat_ack"]
reason = "handshake levels of the configuration and status transfers, each through a two-flop ulgb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_shadow"]
to = ["u_cfg_link.pending"]
reason = "configuration shadow, held from before cfg_req until cfg_ack returns; the core copies it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.status"]
to = ["u_ring_node.captured"]
reason = "status snapshot, loaded at the edge that raises stat_req and held until stat_ack returns; the ring captures it when the synchronized request arrives, no earlier than two ring_clk edges after the request, far past the 941 ps bound on its skew"

# Asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted at once and released through ulgb_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "ring reset, asserted at once and released through ulgb_reset_sync on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds both synchronizers' outputs inactive, so the resets reach no register that shifts"

# Only the nets that the change touches are routed again: the 47 nets that its gates drive and the 17 behind the
# spare buffers through which it reads the layout, 37 nets of the layout that it reads or whose register pin it
# takes over, and the tie-low nets of the 17 clusters whose spares it uses on release 1.5's stepping
# (eco/fix/change.txt, mapped by eco/fix/fix.tcl)
[[goal]]
figure = "nets_rerouted"
max = 118

[[goal]]
figure = "setup_slack_ns"
min = 0
