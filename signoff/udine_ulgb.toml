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
