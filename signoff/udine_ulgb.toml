include = "signoff/udine_ulgb.limits.toml"
design = "design.json"

[files]
synth = "build/udine_ulgb/1_synth.v"
def = "build/udine_ulgb/6_final.def"
gds = "build/udine_ulgb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/udine_ulgb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udine_ulgb_shift.sdc"]

# the kit's views with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan flops are swapped in after the floorplan and stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL only ties the scan outputs low"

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
